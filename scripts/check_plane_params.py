#!/usr/bin/env python3
"""Partition parameters in the top"""

import argparse
import re
import sys


def default_value(text, module, name):
    header = re.search(r"\bmodule\s+" + module + r"\s*#\s*\((.*?)\)\s*\(", text, re.S)
    if not header:
        sys.exit(f"check_plane_params: FAIL no parameter list found for module {module}")
    match = re.search(r"\bparameter\s+(?:int\s+)?" + name + r"\s*=\s*(\d+)", header.group(1))
    if not match:
        sys.exit(f"check_plane_params: FAIL no default for {name} in module {module}")
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/top/amur_rlb.sv")
    parser.add_argument("--plane", default="rtl/plane/rlb_plane.sv")
    args = parser.parse_args()
    top = open(args.top).read()
    plane = open(args.plane).read()

    # Compare the two defaults
    top_banks = default_value(top, "amur_rlb", "N_BANKS")
    plane_banks = default_value(plane, "rlb_plane", "N_BANKS")
    print(f"check_plane_params: N_BANKS defaults {top_banks} in amur_rlb, {plane_banks} in rlb_plane")
    failed = top_banks != plane_banks

    # Check each partition instance's overrides
    instances = re.findall(r"\brlb_plane\s*(#\s*\((.*?)\))?\s*(u_plane\d)\s*\(", top, re.S)
    if len(instances) != 4:
        print(f"check_plane_params: FAIL {len(instances)} instances of rlb_plane found, 4 expected")
        failed = True
    for _, overrides, name in instances:
        pairs = re.findall(r"\.(\w+)\s*\(\s*([^)]*?)\s*\)", overrides or "")
        if pairs != [("N_BANKS", "N_BANKS")]:
            print(f"check_plane_params: FAIL {name} overrides {pairs or 'nothing'}, expected N_BANKS alone, from the top's")
            failed = True
        else:
            print(f"check_plane_params: {name} takes N_BANKS from the top")

    print("check_plane_params: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

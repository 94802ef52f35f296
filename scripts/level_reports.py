#!/usr/bin/env python3
"""Per-level clock and hold-buffer reports"""

import argparse
import math
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PLANES = ("0", "1", "2", "3")
INSERTION_LIMIT = {"core_clk": 600.0, "plane_clk": 350.0}
SKEW_WITHIN = 80.0
SKEW_ACROSS = 100.0
HOLD_LIMIT = {"rlb_plane": 8.0, "amur_rlb": 10.0}


class ReportError(Exception):
    pass


def read_figures(path, level, corner):
    """Read one session's figures, and fail on anything that does not parse."""
    if not path.is_file():
        raise ReportError(f"{path} missing")
    lines = path.read_text().splitlines()
    expected = f"level {level} corner {corner} mode func"
    if not lines or lines[0] != expected:
        raise ReportError(f"{path}: first line is not '{expected}'")
    sinks = {}
    hold = None
    left_out = None
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        try:
            if words[0] == "sinks" and len(words) == 7:
                values = [float(word) for word in words[4:]]
                count = int(words[3])
                if count < 1 or not all(math.isfinite(value) for value in values):
                    raise ValueError
                sinks[(words[1], words[2])] = (count, *values)
            elif words[0] == "left_out" and len(words) == 2:
                left_out = int(words[1])
                if left_out < 0:
                    raise ValueError
            elif words[0] == "hold" and len(words) == 4:
                hold = (int(words[1]), float(words[2]), float(words[3]))
                if hold[2] <= 0:
                    raise ValueError
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
    if left_out is None:
        raise ReportError(f"{path}: no count of clock pins left out")
    return sinks, hold, left_out


def need(sinks, key, path):
    if key not in sinks:
        raise ReportError(f"{path}: no figure for {' '.join(key)}")
    return sinks[key]


def merge(groups):
    """Least, mean and largest over several groups of sinks."""
    count = sum(group[0] for group in groups)
    mean = sum(group[0] * group[2] for group in groups) / count
    return (count, min(group[1] for group in groups), mean, max(group[3] for group in groups))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule, ""])


def clock_row(name, corner, group, insertion_limit, skew_limit):
    count, least, mean, largest = group
    skew = largest - least
    met = largest <= insertion_limit and (skew_limit is None or skew <= skew_limit)
    limits = f"{insertion_limit:.0f} / {skew_limit:.0f}" if skew_limit is not None else f"{insertion_limit:.0f} / none"
    return [name, corner, f"{count:,}", f"{least:.1f}", f"{mean:.1f}", f"{largest:.1f}", f"{skew:.1f}", limits,
            "yes" if met else "no"]


CLOCK_HEADER = ["Clock and sinks", "Corner", "Sinks", "Least (ps)", "Mean (ps)", "Largest (ps)", "Skew (ps)",
                "Limit (ps)", "Met"]


def hold_section(level, holds):
    count, area, cell_area = holds
    share = 100.0 * area / cell_area
    limit = HOLD_LIMIT[level]
    rows = [[f"{count:,}", f"{area:,.1f}", f"{cell_area:,.1f}", f"{share:.2f}%", f"under {limit:.0f}%",
             "yes" if share < limit else "no"]]
    return ("Hold buffers\n------------\n\n"
            "Hold buffers are the cells that the hold repair inserted (instances named ``hold<N>``). The share is of\n"
            "the level's own standard-cell area, with taps, fillers, SRAMs and partitions left out.\n\n"
            + table(["Buffers", "Area (um2)", "Cell area (um2)", "Share", "Limit", "Met"], rows))


def plane_report(figures, flat):
    rows = []
    for corner in CORNERS:
        sinks, path = figures[corner]
        for clock in ("core_clk", "plane_clk"):
            rows.append(clock_row(f"{clock}, registers", corner, need(sinks, (clock, "registers"), path),
                                  INSERTION_LIMIT[clock], SKEW_WITHIN))
    across = []
    for corner in CORNERS:
        sinks, path = flat[corner]
        for plane in PLANES:
            across.append(clock_row(f"core_clk, u_plane{plane} registers", corner,
                                    need(sinks, ("core_clk", f"u_plane{plane}"), path), INSERTION_LIMIT["core_clk"],
                                    SKEW_WITHIN))
        for plane in PLANES:
            across.append(clock_row(f"plane{plane}_clk, u_plane{plane} registers", corner,
                                    need(sinks, (f"plane{plane}_clk", f"u_plane{plane}"), path),
                                    INSERTION_LIMIT["plane_clk"], SKEW_WITHIN))
    return ("Clock insertion within the partition\n------------------------------------\n\n"
            "Arrival is counted from the partition's own clock pins.\n\n" + table(CLOCK_HEADER, rows) +
            "\nThe partition's registers seen from the top's ports\n"
            "---------------------------------------------------\n\n"
            "Arrival is counted from ``core_clk`` and each ``planeP_clk`` port of the top, through the top's tree\n"
            "and each partition instance, on both levels' netlists and parasitics in one session per corner.\n\n"
            + table(CLOCK_HEADER, across))


def top_report(figures, flat):
    rows = []
    for corner in CORNERS:
        sinks, path = figures[corner]
        registers = need(sinks, ("core_clk", "registers"), path)
        srams = need(sinks, ("core_clk", "sram"), path)
        rows.append(clock_row("core_clk, registers", corner, registers, INSERTION_LIMIT["core_clk"], SKEW_WITHIN))
        rows.append(clock_row("core_clk, SRAM clock pins", corner, srams, INSERTION_LIMIT["core_clk"], SKEW_WITHIN))
        rows.append(clock_row("core_clk, registers and SRAMs", corner, merge([registers, srams]),
                              INSERTION_LIMIT["core_clk"], SKEW_WITHIN))
        rows.append(clock_row("core_clk, partition pins", corner, need(sinks, ("core_clk", "partition_pin"), path),
                              INSERTION_LIMIT["core_clk"], None))
        for plane in PLANES:
            rows.append(clock_row(f"plane{plane}_clk, partition pin", corner,
                                  need(sinks, (f"plane{plane}_clk", "partition_pin"), path),
                                  INSERTION_LIMIT["plane_clk"], None))
    across = []
    for corner in CORNERS:
        sinks, path = flat[corner]
        groups = [need(sinks, ("core_clk", "registers"), path), need(sinks, ("core_clk", "sram"), path)]
        partitions = [need(sinks, ("core_clk", f"u_plane{plane}"), path) for plane in PLANES]
        across.append(clock_row("core_clk, top registers and SRAMs", corner, merge(groups),
                                INSERTION_LIMIT["core_clk"], SKEW_WITHIN))
        across.append(clock_row("core_clk, partition registers", corner, merge(partitions),
                                INSERTION_LIMIT["core_clk"], SKEW_WITHIN))
        across.append(clock_row("core_clk, both levels", corner, merge(groups + partitions),
                                INSERTION_LIMIT["core_clk"], SKEW_ACROSS))
        for plane in PLANES:
            across.append(clock_row(f"plane{plane}_clk, u_plane{plane} registers", corner,
                                    need(sinks, (f"plane{plane}_clk", f"u_plane{plane}"), path),
                                    INSERTION_LIMIT["plane_clk"], SKEW_WITHIN))
    return ("Clock insertion within the top\n------------------------------\n\n"
            "The partitions are read as their timing views, so their clock pins end the top's tree. Those pins are\n"
            "driven early by the partition's own insertion and have no skew limit of their own.\n\n"
            + table(CLOCK_HEADER, rows) +
            "\nClock insertion across levels\n-----------------------------\n\n"
            "Both levels' netlists and parasitics are read in one session per corner, and arrival is counted from the\n"
            "top's clock ports. The skew of ``core_clk`` across levels spans every register and SRAM clock pin of both\n"
            "levels.\n\n" + table(CLOCK_HEADER, across))


def commit():
    root = Path(__file__).resolve().parent.parent
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True,
                              check=True).stdout.strip()
        dirty = subprocess.run(["git", "diff", "--quiet", "HEAD"], cwd=root).returncode != 0
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot read the commit: {error}") from None
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the run whose final views were read")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the measured figures and the reports")
    args = parser.parse_args()
    if not args.run.strip():
        raise ReportError("the run has no name")

    figures = {level: {} for level in ("rlb_plane", "amur_rlb", "flat")}
    holds = {}
    left_out = {level: [] for level in figures}
    for level in figures:
        for corner in CORNERS:
            path = args.dir / f"{level}.{corner}.txt"
            sinks, hold, count = read_figures(path, level, corner)
            figures[level][corner] = (sinks, path)
            left_out[level].append(f"{corner} {count}")
            print(f"level_reports: read {path}, {len(sinks)} groups of sinks")
            if level == "flat":
                continue
            if hold is None:
                raise ReportError(f"{path}: no hold-buffer figure")
            if level in holds and holds[level] != hold:
                raise ReportError(f"{path}: hold buffers differ between corners of one database")
            holds[level] = hold

    head = commit()
    bodies = {"rlb_plane": plane_report(figures["rlb_plane"], figures["flat"]),
              "amur_rlb": top_report(figures["amur_rlb"], figures["flat"])}
    for level, body in bodies.items():
        title = f"{level} clock trees and hold buffers"
        text = (f"{title}\n{'=' * len(title)}\n\n"
                f":Run: {args.run}\n"
                f":Commit: {head}\n"
                f":Written by: ``scripts/level_reports.py`` (``make level-reports``)\n\n"
                "Every arrival is the latest rise arrival at a clock pin in mode func, with the SDC's derates and the\n"
                "run's extracted parasitics, each corner in a session of its own. Skew is the largest arrival less the\n"
                "least in the same row. The limits are insertion and skew. Clock pins without exactly one clock or\n"
                f"without an arrival are left out: {', '.join(left_out[level])} within the level, and\n"
                f"{', '.join(left_out['flat'])} across levels.\n\n"
                + hold_section(level, holds[level]) + "\n" + body)
        out = args.dir / f"{level}.rst"
        out.write_text(text)
        print(f"level_reports: wrote {out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"level_reports: FAIL, {error}")
        sys.exit(1)

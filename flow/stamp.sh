#!/bin/sh
# Stage input stamp
# Usage: flow/stamp.sh STAMP [-t TEXT]... FILE...

set -eu
stamp=$1
shift
new=$stamp.new
: > "$new"

# Hash the settings text and each input file
while [ $# -gt 0 ]; do
  if [ "$1" = "-t" ]; then
    printf 'text %s\n' "$(printf '%s' "$2" | sha256sum | cut -d' ' -f1)" >> "$new"
    shift 2
    continue
  fi
  if [ ! -f "$1" ]; then
    echo "stamp: $stamp: input $1 is missing" >&2
    rm -f "$new"
    exit 1
  fi
  printf '%s %s\n' "$1" "$(sha256sum < "$1" | cut -d' ' -f1)" >> "$new"
  shift
done

# Replace the stamp only when the hashes differ
if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  if [ -f "$stamp" ]; then
    echo "stamp: $stamp changed: $(diff "$stamp" "$new" | grep '^>' | cut -c3- | cut -d' ' -f1 | tr '\n' ' ')"
  else
    echo "stamp: $stamp is new"
  fi
  mv -f "$new" "$stamp"
fi

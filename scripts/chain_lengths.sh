#!/bin/bash
# Expected scan chain lengths, as +lengthN plusargs, from the stitching logs of the partition and the top
# Usage: chain_lengths.sh LEVEL
set -e
level=${1:?usage: chain_lengths.sh LEVEL}
plane_log=build/rlb_plane/5_1_gplace.log
top_log=build/amur_rlb/5_1_gplace.log
length() {
  local log=$1 port=$2
  local count
  count=$(grep -F "scan: chain scan_in[$port] to" $log 2>/dev/null | sed 's/.*, \([0-9]*\) flops.*/\1/')
  [ -n "$count" ] || { echo "chain_lengths: no chain scan_in[$port] in $log" >&2; exit 1; }
  echo $count
}
if [ $level = rlb_plane ]; then
  echo "+length0=$(length $plane_log 0) +length1=$(length $plane_log 1)"
else
  plane=$(length $plane_log 0)
  core=$(length $plane_log 1)
  args=""
  for port in 0 1 2 3; do args="$args +length$port=$plane"; done
  for port in 4 5 6 7; do args="$args +length$port=$core"; done
  for port in 8 9 10 11; do args="$args +length$port=$(length $top_log $port)"; done
  echo $args
fi

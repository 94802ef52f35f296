#!/bin/bash
# Gate-level simulation of a level's netlist in Icarus: reset (four-state) or scan shift
# Usage: gate_sim.sh LEVEL TEST OUTDIR NETLIST... [-- PLUSARG...]
set -e
level=$1
test=$2
out=$3
shift 3
netlists=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do netlists+=("$1"); shift; done
[ "${1:-}" = "--" ] && shift
mkdir -p $out
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || { echo "gate_sim: FAIL, netlist $netlist missing"; exit 1; }
done

# Build the cell models and the simulation
bash scripts/gate_models.sh $out/models > /dev/null
echo "gate_sim: compiling $level with ${netlists[*]}"
iverilog -g2012 -o $out/$level.vvp -I tests/netlist -s ${level}_gate_tb \
  tests/netlist/${level}_gate_tb.sv "${netlists[@]}" \
  tests/unit/fakeram7_256x256.sv tests/unit/fakeram7_256x34.sv \
  $out/models/primitives.v $out/models/*_R.v $out/models/*_L.v $out/models/*_SL.v 2> $out/$level.compile.log ||
  { tail -20 $out/$level.compile.log; echo "gate_sim: FAIL, compile"; exit 1; }

# Run and judge by the bench's last line
echo "gate_sim: running +test=$test $*"
vvp -n $out/$level.vvp +test=$test "$@" > $out/$level.$test.log 2>&1 || true
grep "^reset:\|^scan:" $out/$level.$test.log || true
if tail -5 $out/$level.$test.log | grep -q "^GATE PASS"; then
  echo "gate_sim: $level $test PASS"
else
  echo "gate_sim: $level $test FAIL"
  exit 1
fi

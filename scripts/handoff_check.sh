#!/bin/bash
# Load check of the hand-off views
# Usage: scripts/handoff_check.sh [LEVEL [PART]], PART one of func, shift, netlist, views, gds. With VIEWS_ROOT=DIR
# the views are read from DIR/LEVEL/views in place of build/LEVEL/views.

set -u
export CHECK_DIR=${CHECK_DIR:-build/checks/handoff}
mkdir -p $CHECK_DIR
levels=${1:-"rlb_plane amur_rlb"}
parts=${2:-"func shift netlist views gds"}
failed=""

# Run one session and judge its log
# A session passes when it exits cleanly, prints its own pass line and no warning or error at all, so an SDC
# object that matches nothing fails it.
run_session() {
  local name=$1
  shift
  local log=$CHECK_DIR/$name.log
  echo "handoff_check: $name"
  "$@" > $log 2>&1
  local status=$?
  local warnings
  warnings=$(grep -c -E '^(Warning|Error|\[WARNING|\[ERROR)' $log)
  if [ $status -ne 0 ] || [ "$warnings" -ne 0 ] || ! grep -q "^handoff_check: $name pass" $log; then
    grep -E '^(Warning|Error|\[WARNING|\[ERROR)|^handoff_check: .*FAIL|^  (project|read back) only' $log | head -8
    echo "handoff_check: $name FAIL (exit $status, $warnings warnings or errors, $log)"
    failed="$failed $name"
  else
    grep "^handoff_check: " $log
  fi
}

for level in $levels; do
  for part in $parts; do
    case $part in
      func|shift)
        run_session $level.$part.sdc env LEVEL=$level MODE=$part BUILD_DIR=build/$level \
          sta -no_init -exit scripts/check_handoff_sdc.tcl ;;
      netlist)
        run_session $level.netlist env LEVEL=$level BUILD_DIR=build/$level \
          openroad -no_init -exit -threads 3 scripts/check_handoff_netlist.tcl ;;
      views)
        run_session $level.views env LEVEL=$level BUILD_DIR=build/$level \
          openroad -no_init -exit -threads 3 scripts/check_handoff_views.tcl ;;
      gds)
        run_session $level.gds klayout -b -r scripts/check_handoff_gds.py -rd level=$level ;;
      *)
        echo "handoff_check: no part named $part"
        failed="$failed $part" ;;
    esac
  done
done

if [ -n "$failed" ]; then
  echo "handoff_check: FAIL in$failed"
  exit 1
fi
echo "handoff_check: every view loaded"

#!/bin/sh
# Murphi models of the release head
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/${MODEL_OUT:-murphi}"
threads=${THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
failures=0

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool is not installed (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

# Check one configuration: name, model, expected result, then NAME=VALUE constants.
# An expected result of "pass" needs a clean run; anything else is the error
# message that the configuration must report.
check() {
  name=$1
  model=$2
  expect=$3
  shift 3

  # Set the constants of this configuration
  cp "$here/$model.m" "$out/$name.m" || return 1
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$out/$name.m"; then
      echo "FAIL $name: no constant $key in $model.m"
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$out/$name.m"
  done

  # Generate and build the verifier
  if ! rumur --threads "$threads" --deadlock-detection off --counterexample-trace diff \
      "$out/$name.m" --output "$out/$name.c" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model (see $out/$name.rumur.log)"
    failures=$((failures + 1))
    return
  fi
  if ! gcc -std=c11 -O2 -mcx16 "$out/$name.c" -o "$out/$name" -lpthread >"$out/$name.gcc.log" 2>&1; then
    echo "FAIL $name: gcc could not build the verifier (see $out/$name.gcc.log)"
    failures=$((failures + 1))
    return
  fi

  # Run the verifier
  echo "running $name ($model, expect $expect)"
  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | awk '{print $1}')

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: time-out after $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$out/$name.log" && [ -n "$states" ]; then
      echo "PASS $name: $states states, $seconds s"
    else
      echo "FAIL $name: exit $status (see $out/$name.log)"
      grep -E 'failed|error|Error' "$out/$name.log" | head -3
      failures=$((failures + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
      echo "PASS $name: fails as expected with \"$expect\" after $seconds s"
    else
      echo "FAIL $name: expected \"$expect\", got exit $status (see $out/$name.log)"
      grep -E 'failed|error|Error' "$out/$name.log" | head -3
      failures=$((failures + 1))
    fi
  fi
}

# Ordering model, design with a drain before every rule-4 jump
check order_loss release_order pass START_SET=true CONFIG_WRITE=false BAD_PACKETS=0
check order_bad_crc release_order pass START_SET=true CONFIG_WRITE=false LOSSES=1
check order_start_write release_order pass LAST=5 LOSSES=1 BAD_PACKETS=0

# Ordering model, rule 4 as the specification states it (no drain before a
# jump to a queued or pending PSN)
misread="short PSN misread"
check order_undrained_jump release_order "$misread" \
  START_SET=true CONFIG_WRITE=false BAD_PACKETS=0 DRAIN_EVERY_JUMP=false

# Ordering model, each fix undone
check order_no_timeout release_order 'every queue empties" violated' \
  START_SET=true CONFIG_WRITE=false BAD_PACKETS=0 TIMEOUT_JUMP=false
check order_pending_ignored release_order "$misread" \
  START_SET=true CONFIG_WRITE=false BAD_PACKETS=0 DRAIN_EVERY_JUMP=false USE_PENDING=false CHECK_LATE=false
check order_long_jump_undrained release_order "$misread" \
  START_SET=true CONFIG_WRITE=false BAD_PACKETS=0 DRAIN_LONG_JUMP=false DRAIN_EVERY_JUMP=false CHECK_LATE=false
check order_path_hidden release_order "E passed an admitted packet that the head had seen" \
  START_SET=true CONFIG_WRITE=false BAD_PACKETS=0 PATH_VISIBLE=false
check order_behind_report release_order "release out of PSN order" \
  START_SET=true CONFIG_WRITE=false BAD_PACKETS=0 REPORTS_AHEAD_ONLY=false
check order_write_undrained release_order "$misread" \
  LAST=5 LOSSES=1 BAD_PACKETS=0 DRAIN_WRITE=false CHECK_LATE=false
check order_pending_target release_order "E jumped to a packet that then failed its checks" \
  START_SET=true CONFIG_WRITE=false LOSSES=1 QUEUED_TARGETS=false

# Pipeline model, design with a drain before every rule-4 jump. The drain
# covers both lags, so the timeout may expire in any cycle.
check pipeline release_pipeline pass QUIET=0

# Pipeline model, rule 4 as the specification states it
check pipeline_undrained_jump release_pipeline "$misread" DRAIN_EVERY_JUMP=false CHECK_LATE=false

# Pipeline model, each fix undone
# A packet that E passed shows as a descriptor behind E or as a misread
# desc_pend_psn at about the same depth, and the order of the threads decides
# which is found first.
behind="admitted descriptors are never behind E\|descriptor more than a window behind E"
check pipeline_pending_ignored release_pipeline "$misread" QUIET=0 USE_PENDING=false CHECK_LATE=false
check pipeline_valid_before_e release_pipeline "$behind" QUIET=0 VALID_WITH_E=false
check pipeline_pend_early release_pipeline "$behind" QUIET=0 PEND_OVERLAP=false
check pipeline_short_hold release_pipeline "$behind" QUIET=0 HOLD=2
check pipeline_pending_target release_pipeline "E jumped to a packet that then failed its checks" \
  QUIET=0 QUEUED_TARGETS=false

if [ "$failures" -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: all checks passed"

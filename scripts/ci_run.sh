#!/usr/bin/env bash
# Runs the CI steps of the newest release in three lanes side by side, each
# step after the steps whose results it reads, and prints every step's log,
# verdict and time. Every step runs even after another failed, so that one run
# reports them all; the script exits non-zero if any step failed.
#
#   lane A: synth-engine, eco-engine-final, r12-engine-final, r13-engine-place,
#           then early-engine-1_4 beside check-equiv-registers-place-1_3
#   lane B: r12-synth-engine, r13-synth-engine, function-engine-1_4,
#           check-engine-bench-1_4, check-recursion-1_4
#   lane C: function-top-1_4, check-top-bench-1_4, synth-top, r14-synth-top,
#           early-top-1_4
#
# The sources and the platform copy, which several lanes read, are made first
# and alone. r12-engine-final waits for r12-synth-engine and r13-engine-place
# for r13-synth-engine, both of lane B. No two steps that run at once build
# the same file.
#
# Usage: scripts/ci_run.sh MAKE [LOG_DIR]
set -u

make_cmd=${1:?usage: ci_run.sh MAKE [LOG_DIR]}
log_dir=${2:-build/ci}
rm -rf "$log_dir"
mkdir -p "$log_dir"

# One step: its output goes to its own log, its verdict and time to a line.
# Further arguments are make goals that the step builds after its own.
step() {
  local name=$1 start=$SECONDS result
  echo "=== $name: started"
  if $make_cmd --no-print-directory "$@" > "$log_dir/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$name $result $((SECONDS - start))" > "$log_dir/$name.result"
  echo "=== $name: $result in $((SECONDS - start)) s"
}

start_all=$SECONDS
step ci-sources
read -r _ sources _ < "$log_dir/ci-sources.result"
if [ "$sources" != PASS ]; then
  # Lanes that each rebuilt the sources would write the same files at once.
  echo "=== the sources or the platform copy failed: no other step runs"
  cat "$log_dir/ci-sources.log"
  echo "0 passed, 1 failed"
  exit 1
fi

lane_b() {
  step r12-synth-engine
  step r13-synth-engine
  step function-engine-1_4
  step check-engine-bench-1_4
  step check-recursion-1_4
}
lane_b & lane_b_pid=$!

lane_c() {
  step function-top-1_4
  step check-top-bench-1_4
  step synth-top
  step r14-synth-top
  step early-top-1_4
}
lane_c & lane_c_pid=$!

lane_a() {
  step synth-engine
  step eco-engine-final
  while [ ! -f "$log_dir/r12-synth-engine.result" ]; do
    sleep 2
  done
  step r12-engine-final
  while [ ! -f "$log_dir/r13-synth-engine.result" ]; do
    sleep 2
  done
  step r13-engine-place
  step early-engine-1_4 & early_pid=$!
  step check-equiv-registers-place-1_3
  wait "$early_pid"
}
lane_a & lane_a_pid=$!

wait "$lane_a_pid" "$lane_b_pid" "$lane_c_pid"

# LOGS AND VERDICT
steps="ci-sources synth-engine eco-engine-final r12-synth-engine r12-engine-final r13-synth-engine
       r13-engine-place early-engine-1_4 check-equiv-registers-place-1_3 function-engine-1_4
       check-engine-bench-1_4 check-recursion-1_4 function-top-1_4 check-top-bench-1_4 synth-top
       r14-synth-top early-top-1_4"
passed=0
failed=0
failures=""
for name in $steps; do
  echo "=== $name: log"
  cat "$log_dir/$name.log" 2> /dev/null || echo "no log"
  if [ ! -f "$log_dir/$name.result" ]; then
    echo "=== $name: no result"
    failed=$((failed + 1)); failures="$failures $name"
    continue
  fi
  read -r _ result seconds < "$log_dir/$name.result"
  echo "=== $name: $result in $seconds s"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1)); failures="$failures $name"
  fi
done

echo "step times:"
cat "$log_dir"/*.result
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed in $((SECONDS - start_all)) s"
[ "$failed" -eq 0 ]

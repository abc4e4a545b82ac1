#!/bin/bash
# usage: scripts/ci.sh THREADS
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${1:-12}
flow_threads=$(( threads < 8 ? threads : 8 ))
check_jobs=$(( threads - flow_threads > 4 ? threads - flow_threads : 4 ))
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

passed=()
failed=()

# Each step is one make call with its own log. A step that cannot start or
# whose make fails counts as failed.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if make --no-print-directory "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name, $(( SECONDS - start )) s"
    return 0
  fi
  echo "FAIL $name, $(( SECONDS - start )) s, see $logs/$name.log"
  tail -20 "$logs/$name.log"
  return 1
}

# A group runs its steps side by side and records each result.
group() {
  local names=() pids=() index
  while [ $# -gt 0 ]; do
    names+=("$1")
    IFS=' ' read -r -a arguments <<< "$2"
    step "$1" "${arguments[@]}" &
    pids+=($!)
    shift 2
  done
  for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
      passed+=("${names[$index]}")
    else
      failed+=("${names[$index]}")
    fi
  done
}

# function checks, the reset runs and the flow through placement
group \
  model "check" \
  function "ci-function THREADS=$check_jobs" \
  four-state "four-state-sim" \
  fault-valid-reset "fault-valid-reset" \
  fault-input-ready "fault-input-ready" \
  flow "flow-place THREADS=$flow_threads"

# checks of the placed database
if [[ " ${failed[*]} " == *" flow "* ]]; then
  for name in early floorplan fault-macro-off-edge fault-signal-layers; do
    echo "FAIL $name, not run: the flow failed"
    failed+=("$name")
  done
else
  group \
    early "ci-early THREADS=$check_jobs" \
    floorplan "check-floorplan" \
    fault-macro-off-edge "fault-macro-off-edge" \
    fault-signal-layers "fault-signal-layers"
fi

echo "ci: ${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]

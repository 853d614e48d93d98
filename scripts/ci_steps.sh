#!/usr/bin/env bash
# Landing checks, step by step
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
start_all=$SECONDS
THREADS_CI=${THREADS:-8}

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  mkdir -p build/ci
  echo "ci: $name ..."
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}


step lock signoff lock
step model-test make model-test
step flow-check-faults make check-faults
step own-check-faults make own-check-faults
step four-state-rtl make four-state-rtl
step gate-equivalence-fault bash tests/gate_equivalence/run.sh --self-test
step bench-partition signoff run signoff/link_partition.toml --only lock,design,bench -j "$THREADS_CI" --out build/ci/bench_link_partition
step bench-top signoff run signoff/spike_router.toml --only lock,design,bench,coverage,mutants -j "$THREADS_CI" --out build/ci/bench_spike_router
step place-partition make ci-partition
step floorplan-partition make check-floorplan
step early-partition make early-partition
step early-top make early-top

echo "ci: total $((SECONDS - start_all)) s"
for name in "${failures[@]}"; do
  echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

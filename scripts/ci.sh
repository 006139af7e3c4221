#!/usr/bin/env bash
# Landing checks: each step runs, its result is counted, and any failure fails the run
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/    /'
  fi
}

# A partial run passes when everything it ran passed or stands on the pending list
signoff_partial() {
  local log=$1
  shift
  signoff run signoff/moonfish_lsr.toml "$@" | tee "$log"
  test "${PIPESTATUS[0]}" -eq 0 && grep -Eq "^SIGNOFF (PARTIAL|OPEN)" "$log"
}

# Bench cases must equal what their generator writes now
cases_current() {
  python3 tests/cases/generate.py && git diff --exit-code --stat -- tests/cases
}

# The physical flow runs beside the function checks, on its own threads.
# The early run needs only the global placement, so it starts as soon as
# that is saved and runs beside the rest of the flow.
early_status=build/ci/early.status
rm -f $early_status
(
  make build/flow/3_1_global_place.odb || exit 1
  (
    signoff_partial build/ci/early.out --early build/flow/3_1_global_place.odb -j 8 --out build/signoff/ci_early \
      > build/ci/early.log 2>&1
    echo $? > $early_status
  ) &
  make ci-flow
  status=$?
  wait
  exit $status
) > build/ci/flow.log 2>&1 &
flow_pid=$!

step model python3 -m pytest -q -p no:cacheprovider model
step cases cases_current
step xcheck make --no-print-directory test-xcheck
step function signoff_partial build/ci/function.out --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function

# Release 1.1's patched copy: its bench on the ECO's configuration
eco_bench() {
  make --no-print-directory eco-source || return 1
  signoff run signoff/moonfish_lsr-slice_crc.toml --only lock,design,bench --out build/signoff/ci_eco_bench | tee build/ci/eco_bench.out
  test "${PIPESTATUS[0]}" -eq 0 && grep -Eq "^SIGNOFF (PARTIAL|OPEN)" build/ci/eco_bench.out
}
step eco_bench eco_bench

# The patched copy's cases must equal what its patched generator writes
eco_cases_current() {
  local scratch=build/ci/eco_cases
  rm -rf $scratch
  mkdir -p $scratch
  cp -r build/eco/src/model build/eco/src/tests $scratch/
  python3 $scratch/tests/cases/generate.py && diff -r build/eco/src/tests/cases $scratch/tests/cases
}
step eco_cases eco_cases_current
step eco_model python3 -m pytest -q -p no:cacheprovider build/eco/src/model

flow_start=$SECONDS
if wait $flow_pid; then
  passed=$((passed + 1))
  echo "PASS flow through scan chain stitching, floorplan and scan check and its failure tests"
else
  failed=$((failed + 1))
  failures="$failures flow"
  echo "FAIL flow, last lines of build/ci/flow.log:"
  tail -40 build/ci/flow.log | sed 's/^/    /'
fi

if [ "$(cat $early_status 2>/dev/null)" = 0 ]; then
  passed=$((passed + 1))
  echo "PASS early"
else
  failed=$((failed + 1))
  failures="$failures early"
  echo "FAIL early, last lines of build/ci/early.log:"
  tail -25 build/ci/early.log | sed 's/^/    /'
fi

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0

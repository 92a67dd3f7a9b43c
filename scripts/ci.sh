#!/usr/bin/env bash
# each step runs even when an earlier one failed; the summary line counts them
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - started)) s"
  fi
}

# a signoff verdict other than PASS, OPEN or PARTIAL fails the step; each run has its own folder
signoff_step() {
  local out=$1
  shift
  local log
  log=$(mktemp)
  signoff run --out "build/signoff/ci/$out" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [[ $status -eq 0 && $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# model and generated cases
step model-tests python3 -m pytest -q tests
step cases python3 model/gen_cases.py --check
step design-files python3 scripts/design_files.py --check

# function at every level, side by side, each with its own log
for level in cta_slice cta_elig cta_top; do
  signoff_step "function-$level" "signoff/$level.toml" --only lock,design,bench,coverage -j 4 \
    > "build/ci-function-$level.log" 2>&1 &
  eval "function_$level=$!"
done
for level in cta_slice cta_elig cta_top; do
  eval "pid=\$function_$level"
  step "function-$level" wait "$pid"
  cat "build/ci-function-$level.log"
done
step mutants signoff_step mutants signoff/cta_top.toml --only mutants

# the main partition through global placement, its floorplan check, and early sign-off
step slice-global-place make --no-print-directory PARTITION_THREADS=8 ci-flow
step floorplan-check-refuses make --no-print-directory check-floorplan-refuses
step project-checks-fail bash tests/faults/run.sh
step four-state bash scripts/four_state.sh
step slice-netlist openroad -exit -no_init -no_splash scripts/write_netlist.tcl
step slice-scan-shift python3 scripts/scan_shift.py cta_slice build/flow/cta_slice/global_place.v
step slice-vt-share python3 scripts/vt_share.py build/flow/cta_slice/global_place.odb
step early-cta_slice signoff_step early-cta_slice signoff/cta_slice.toml --early build/flow/cta_slice/global_place.odb
step elig-floorplan make --no-print-directory PARTITION_THREADS=8 cta_elig-floorplan
step early-cta_elig signoff_step early-cta_elig signoff/cta_elig.toml --early build/flow/cta_elig/results/asap7/cta_elig/base/1_2_yosys.v
step top-synth make --no-print-directory TOP_THREADS=8 top-synth
step early-cta_top signoff_step early-cta_top signoff/cta_top.toml -D views=early --early build/flow/cta_top/1_synth.v

echo
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))

#!/usr/bin/env bash
# each step runs even when an earlier one failed; the summary line counts them
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  local seconds=$3
  if ((status == 0)); then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local started=$SECONDS
  "$@"
  record "$name" $? $((SECONDS - started))
}

# a step in the background, with its own log; finish NAME waits for it and prints the log
declare -A background
declare -A began
start() {
  local name=$1
  shift
  began[$name]=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1 &
  background[$name]=$!
}

finish() {
  local name=$1
  wait "${background[$name]}"
  local status=$?
  echo "=== $name"
  cat "build/ci/$name.log"
  record "$name" $status $((SECONDS - ${began[$name]}))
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

# model, generated cases and the design descriptions
step model-tests python3 -m pytest -q tests
step cases python3 model/gen_cases.py --check
step design-files python3 scripts/design_files.py --check

# function at every level, side by side
for level in cta_slice cta_elig cta_top; do
  start "function-$level" signoff_step "function-$level" "signoff/$level.toml" --only lock,design,bench,coverage -j 4
done
for level in cta_slice cta_elig cta_top; do
  finish "function-$level"
done

# mutants beside the slice's flow through global placement
start mutants signoff_step mutants signoff/cta_top.toml --only mutants -j 6
step slice-global-place make --no-print-directory PARTITION_THREADS=8 ci-flow
step floorplan-check-refuses make --no-print-directory check-floorplan-refuses
step project-checks-fail bash tests/faults/run.sh
step partition-ir-fails bash tests/test_partition_ir.sh
step repair-markers bash tests/test_markers.sh
step four-state bash scripts/four_state.sh
step state-gate-proof bash tests/state_gate/run.sh
step slice-netlist openroad -exit -no_init -no_splash scripts/write_netlist.tcl
step slice-scan-shift python3 scripts/scan_shift.py cta_slice build/flow/cta_slice/global_place.v
step slice-vt-share python3 scripts/vt_share.py build/flow/cta_slice/global_place.odb
finish mutants

# early sign-off of every level: the placed slice, and the synthesized netlists of cta_elig and the top
start early-cta_slice signoff_step early-cta_slice signoff/cta_slice.toml --early build/flow/cta_slice/global_place.odb -j 4
step elig-floorplan make --no-print-directory PARTITION_THREADS=4 cta_elig-floorplan
step top-synth make --no-print-directory TOP_THREADS=4 top-synth
start early-cta_elig signoff_step early-cta_elig signoff/cta_elig.toml --early build/flow/cta_elig/results/asap7/cta_elig/base/1_2_yosys.v -j 4
start early-cta_top signoff_step early-cta_top signoff/cta_top.toml -D views=early --early build/flow/cta_top/1_synth.v -j 4
finish early-cta_slice
finish early-cta_elig
finish early-cta_top

echo
if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))

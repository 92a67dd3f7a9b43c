#!/usr/bin/env bash
# every level from RTL to GDS, the sign-off command on each, then the project's own checks;
# each step runs even when an earlier one failed, and the wall time is printed at the end
set -u
cd "$(dirname "$0")/.."
threads=${SIGNOFF_THREADS:-12}
mkdir -p build/signoff
started=$SECONDS
failed=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local begun=$SECONDS
  if "$@"; then
    echo "=== $name passed in $((SECONDS - begun)) s"
  else
    echo "=== $name FAILED in $((SECONDS - begun)) s"
    failed+=("$name")
  fi
}

# a verdict other than PASS fails the step
signoff_level() {
  local level=$1
  local log=build/signoff/$level.log
  signoff run "signoff/$level.toml" -j "$threads" 2>&1 | tee "$log"
  [[ $(tail -n 1 "$log") == "SIGNOFF PASS" ]]
}

# layouts: the partitions side by side
step partitions make --no-print-directory -j 2 PARTITION_THREADS=$((threads / 2)) BACKEND_THREADS=$((threads / 2)) \
  partitions-backend

# the sign-off command on the partitions before the top is laid out, since the top's check of levels reads
# their runs and the top takes their final views; a partition that misses on slack gets the last repairs on
# the run's own parasitics, and a second run
for level in cta_slice cta_elig; do
  step "signoff-$level" signoff_level "$level"
  if grep -q "^FAIL  slack" "build/signoff/$level.log"; then
    step "eco-signoff-$level" make --no-print-directory BACKEND_THREADS=$((threads / 2)) "$level-eco-signoff"
    step "signoff-$level-again" signoff_level "$level"
  fi
done

# the top on the partitions' final views. Its global route still overflows over the strips, so the
# detailed route is bounded to five passes, as in run cta_top_21 (the run's markers then stand in the
# sign-off's pending list)
step top make --no-print-directory TOP_THREADS="$threads" TOP_GRT_ALLOW_OVERFLOW=1 TOP_DROUTE_END_ITER=4 top

# the top's source points follow its final straps
step power-sources python3 scripts/power_sources.py build/flow/cta_top/final.odb signoff/cta_top.power.toml
step signoff-cta_top signoff_level cta_top

# the project's own checks on the final layouts and the sign-off command's netlists and parasitics
slice=build/signoff/cta_slice
elig=build/signoff/cta_elig
top=build/signoff/cta_top
spefs=()
for corner in ss ff; do
  spefs+=(--spef "top:$corner=$top/parasitics/${corner^^}.spef")
  for n in 0 1 2 3; do
    spefs+=(--spef "u_slice$n:$corner=$slice/parasitics/${corner^^}.spef")
  done
  spefs+=(--spef "u_elig:$corner=$elig/parasitics/${corner^^}.spef")
done
step flat-timing python3 scripts/flat_timing.py --top "$top/layout/final.v" --slice "$slice/layout/final.v" \
  --elig "$elig/layout/final.v" "${spefs[@]}" --out build/signoff/flat --jobs 2
step channel-widths python3 scripts/channel_widths.py build/flow/cta_top/final.odb
for level in cta_slice cta_elig; do
  step "floorplan-$level" python3 scripts/check_floorplan.py "$level" "build/flow/$level/final.odb"
  step "vt-share-$level" python3 scripts/vt_share.py "build/flow/$level/final.odb"
  step "hold-buffers-$level" python3 scripts/hold_buffer_share.py "build/flow/$level/final.odb"
  step "scan-shift-$level" python3 scripts/scan_shift.py "$level" "build/flow/$level/final.v"
done
step scan-shift-cta_top python3 scripts/scan_shift.py cta_top "$top/layout/final.v" "$slice/layout/final.v" \
  "$elig/layout/final.v"
step vt-share-cta_top python3 scripts/vt_share.py build/flow/cta_top/final.odb
step hold-buffers-cta_top python3 scripts/hold_buffer_share.py build/flow/cta_top/final.odb
step four-state bash scripts/four_state.sh

echo
echo "make signoff: $((SECONDS - started)) s wall time"
if ((${#failed[@]})); then
  echo "failed: ${failed[*]}"
  exit 1
fi

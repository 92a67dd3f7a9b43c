#!/usr/bin/env bash
# usage: tests/state_gate/run.sh
# Exit 0 only when elig_port with its state clock always on matches the gated one under the partition's
# interface rules (k-induction), the match fails once leaves are left free, and an idle cycle with packets
# counted is reachable.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
scratch=$(mktemp -d "$TMPDIR/state_gate.XXXXXX")
trap 'rm -rf "$scratch"' EXIT

# both copies report the count, and the open one has its gate enable tied high
for kind in gated open; do
  sed -e "s/^module elig_port/module elig_port_$kind/" \
      -e 's/^  output logic \[2:0\]                 rate_code$/&,\n  output logic [12:0] saf_count_o,\n  output logic [2:0] pending_count_o/' \
      -e 's/^endmodule/  assign saf_count_o = saf_count;\n  assign pending_count_o = pending_count;\nendmodule/' \
      rtl/elig_port.sv > "$scratch/elig_port_$kind.sv"
done
sed -i "s/^  assign touched = .*/  assign touched = 1'b1;/" "$scratch/elig_port_open.sv"
grep -q "assign touched = 1'b1;" "$scratch/elig_port_open.sv" || { echo "FAIL: gate enable not found"; exit 1; }

# check NAME MODE DEFINE EXPECTED
check() {
  cat > "$scratch/$1.sby" <<SBY
[options]
mode $2
depth 12
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top miter --single-unit --compat vcs --ignore-timing $3 cta_pkg.sv icg.sv cta_clock_gate.sv elig_port_gated.sv elig_port_open.sv miter.sv
prep -top miter

[files]
$PWD/rtl/cta_pkg.sv
$PWD/rtl/cta_clock_gate.sv
$PWD/tests/state_gate/icg.sv
$PWD/tests/state_gate/miter.sv
$scratch/elig_port_gated.sv
$scratch/elig_port_open.sv
SBY
  local status
  status=$(cd "$scratch" && sby -f "$1.sby" 2>&1 | sed -n 's/.*DONE (\([A-Z]*\).*/\1/p')
  if [[ $status == "$4" ]]; then
    echo "ok: $1 $status"
  else
    echo "FAIL: $1 gave ${status:-nothing}, expected $4"
    missed=1
  fi
}

missed=0
check proof prove "" PASS
check free_leaves prove "-D FREE_LEAVES" FAIL
check idle_cover cover "-D IDLE_COVER" PASS
exit $missed

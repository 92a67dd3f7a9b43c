#!/usr/bin/env bash
# usage: four_state.sh [DESIGN.sv ...]
# Without arguments the design is cta_top from rtl/. Exit 0 when no control output of cta_top is X or Z
# after reset, 1 when one is, 2 when the simulation cannot be built or run.
set -u
designs=()
for file in "$@"; do
  designs+=("$(realpath -m "$file")")
done
cd "$(dirname "$0")/.."
root=$PWD
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "four_state: $*" >&2
  exit 2
}

for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# design sources, the package first
if ((${#designs[@]} > 0)); then
  sources=("${designs[@]}")
else
  sources=("$root/rtl/cta_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    [[ $file == */cta_pkg.sv ]] || sources+=("$file")
  done
fi
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
models=("$root/rtl/models/fakeregfile_128x64.v" "$root/rtl/models/fakeregfile_64x64.v")
bench=$root/tests/four_state/four_state_tb.sv
for file in "${sources[@]}" "${models[@]}" "$cells" "$bench"; do
  [[ -f $file ]] || fail "missing $file"
done

work=$(mktemp -d "$TMPDIR/checks_four_state.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Icarus takes a variable index only in the last dimension of a packed array, which the RTL uses
# freely, so Yosys elaborates the design first. Only proc runs, because the optimizations would
# resolve some unknowns that the four-state simulation must see.
{
  echo "read_verilog -lib ${models[*]}"
  echo "read_verilog -lib <<EOT"
  echo "module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);"
  echo "endmodule"
  echo "EOT"
  echo "read_slang --top cta_top ${sources[*]}"
  echo "hierarchy -check -top cta_top"
  echo "proc"
  echo "opt_clean"
  echo "write_verilog -noattr $work/cta_top.v"
} >"$work/elaborate.ys"
if ! timeout 600 yosys -q -l "$work/elaborate.log" "$work/elaborate.ys" >/dev/null 2>&1; then
  tail -n 20 "$work/elaborate.log" >&2
  fail "cta_top does not elaborate"
fi

# the clock gate's own cell model, the SRAM models, Yosys's models of its own cells and the bench
simlib=$(yosys-config --datdir)/simlib.v
[[ -f $simlib ]] || fail "missing $simlib"
if ! iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "$work/cta_top.v" "${models[@]}" "$cells" "$simlib" "$bench" \
    >"$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | head -n 20 >&2
  fail "the simulation does not compile"
fi

timeout 300 vvp -n "$work/sim.vvp" >"$work/run.log" 2>&1
status=$?
grep "^four_state:" "$work/run.log"
verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" "$work/run.log" | tail -n 1)
if ((status != 0)) || [[ -z $verdict ]]; then
  tail -n 20 "$work/run.log" >&2
  fail "the simulation ended without a verdict (status $status)"
fi
echo "$verdict"
[[ $verdict == "FOUR_STATE PASS"* ]] || exit 1

#!/usr/bin/env bash
# usage: tests/faults/run.sh
# Exit 0 only when every check fails on its bad input with the expected status and message.
set -u
cd "$(dirname "$0")/../.."
export TMPDIR=${TMPDIR:-/tmp}
scratch=$(mktemp -d "$TMPDIR/checks_faults.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
missed=0

# expect NAME STATUS MESSAGE... -- COMMAND...
expect() {
  local name=$1
  local status=$2
  shift 2
  local messages=()
  while [[ $1 != -- ]]; do
    messages+=("$1")
    shift
  done
  shift
  local output
  output=$("$@" 2>&1)
  local got=$?
  local missing=()
  for message in "${messages[@]}"; do
    grep -qF -- "$message" <<<"$output" || missing+=("$message")
  done
  if ((got == status)) && ((${#missing[@]} == 0)); then
    echo "faults: $name fails as expected (status $got)"
  else
    echo "faults: MISS $name gave status $got, expected $status with: ${missing[*]}"
    tail -n 10 <<<"$output"
    missed=$((missed + 1))
  fi
}

# four-state: a credit without reset, and a design file that is not there
expect four-state-unknown 1 "ig2_cell_credit is X or Z" "FOUR_STATE FAIL" -- \
  scripts/four_state.sh tests/four_state/stand_in_top.sv
expect four-state-missing 2 "missing" -- \
  scripts/four_state.sh tests/four_state/absent.sv

# scan shift: a scan enable tied low, a chain cut after its first flop, a flop on the falling edge
expect scan-shift 1 "FAIL chain 0: 3 flops" "FAIL chain 1 cannot be traced" "FAIL chain 2: 3 flops" -- \
  python3 scripts/scan_shift.py scan_faults tests/faults/scan_faults.v

# SLVT share: four SLVT cells of ten, with taps and a filler left out
expect vt-share 1 "FAIL SLVT share 40.0%" -- \
  python3 scripts/vt_share.py tests/faults/vt_heavy.v

# hold buffers: two of the repair and one of the ECO among five cells, and a file that is no database
flow_home=${FLOW_HOME:-/opt/orfs/flow}
openroad -exit -no_init -no_splash >"$scratch/hold_heavy.log" 2>&1 <<EOF
read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $flow_home/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/faults/hold_heavy.v
link_design hold_heavy
write_db $scratch/hold_heavy.odb
EOF
expect hold-buffer-share 1 "3 hold buffers" "FAIL hold buffer area" -- \
  python3 scripts/hold_buffer_share.py "$scratch/hold_heavy.odb"
echo "not a database" >"$scratch/unreadable.odb"
expect hold-buffer-unreadable 2 "cannot read" -- \
  python3 scripts/hold_buffer_share.py "$scratch/unreadable.odb"

# flat timing: a path through the partitions longer than the period, a SPEF that is not there,
# and SPEFs that miss most nets and name one that the netlist lacks
flat=(python3 scripts/flat_timing.py --top tests/faults/flat_top.v --slice tests/faults/flat_partitions.v
  --elig tests/faults/flat_partitions.v --sdc func=tests/faults/flat_tiny.sdc --modes func --corners ss)
expect flat-timing-negative 1 "FAIL func ss setup WNS -47.2 ps" "u_slice0/landing_reg/D" -- \
  "${flat[@]}" --no-spef --out "$scratch/flat_negative"
expect flat-timing-missing-spef 2 "missing SPEF of u_elig" -- \
  "${flat[@]}" --out "$scratch/flat_missing" --spef top=tests/faults/flat_top.spef \
  --spef u_slice0=tests/faults/flat_partition.spef --spef u_slice1=tests/faults/flat_partition.spef \
  --spef u_slice2=tests/faults/flat_partition.spef --spef u_slice3=tests/faults/flat_partition.spef \
  --spef u_elig=tests/faults/absent.spef
expect flat-timing-spef 2 "SPEF lines not read" "net chain_16 not found" "42 of 43 drivers without parasitics" -- \
  "${flat[@]}" --out "$scratch/flat_spef" --spef top=tests/faults/flat_top.spef \
  --spef u_slice0=tests/faults/flat_partition.spef --spef u_slice1=tests/faults/flat_partition.spef \
  --spef u_slice2=tests/faults/flat_partition.spef --spef u_slice3=tests/faults/flat_partition.spef \
  --spef u_elig=tests/faults/flat_partition.spef

# clock arrivals: u_slice3 clocked two buffers below the other taps
expect clock-arrivals-spread 1 "FAIL ss tap spread 37.9 ps" "tap u_slice3/clk" -- \
  "${flat[@]}" --no-spef --out "$scratch/flat_spread"

# channels: 12 um between u_slice1 and u_elig, and a file that is no database
expect channel-widths-wide 1 "FAIL channel u_slice1 to u_elig: 12.000 um" -- \
  python3 scripts/channel_widths.py tests/faults/wide_channel.def \
  "$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef" \
  "$flow_home/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef" tests/faults/strips.lef
expect channel-widths-unreadable 2 "cannot read" -- \
  python3 scripts/channel_widths.py "$scratch/unreadable.odb"

if ((missed > 0)); then
  echo "faults: $missed of the checks did not fail as expected"
  exit 1
fi
echo "faults: every check failed as expected"

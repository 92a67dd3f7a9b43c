#!/usr/bin/env bash
# usage: tests/test_partition_ir.sh
# Exit 0 only when scripts/partition_ir.py passes a sound grid and fails each bad input with the expected
# status and message.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=${TMPDIR:-/tmp}
scratch=$(mktemp -d "$TMPDIR/partition_ir.XXXXXX")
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
    echo "partition_ir: $name gives status $got as expected"
  else
    echo "partition_ir: MISS $name gave status $got, expected $status with: ${missing[*]}"
    tail -n 10 <<<"$output"
    missed=$((missed + 1))
  fi
}

# a 21.6 um block with three VDD and three VSS stripes on M5
cat >"$scratch/block.lef" <<'EOF'
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN block 0 0 ;
  SIZE 21.6 BY 21.6 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 4.0 1.0 4.12 20.6 ;
        RECT 9.4 1.0 9.52 20.6 ;
        RECT 14.8 1.0 14.92 20.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 6.7 1.0 6.82 20.6 ;
        RECT 12.1 1.0 12.22 20.6 ;
        RECT 17.5 1.0 17.62 20.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M2 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M3 ;
      RECT 0 0 21.6 21.6 ;
    LAYER M4 ;
      RECT 0 0 21.6 21.6 ;
  END
END block
END LIBRARY
EOF

cat >"$scratch/tiny.v" <<'EOF'
module tiny ();
  block u_block ();
endmodule
EOF

# two layouts: the block joined to the grid, and the block left without its M5-M6 vias
flow_home=${FLOW_HOME:-/opt/orfs/flow}
for layout in joined island; do
  macro_grid=""
  if [[ $layout == joined ]]; then
    macro_grid="define_pdn_grid -name block -macro -cells {block} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid block -layers {M5 M6}"
  fi
  openroad -exit -no_init -no_splash >"$scratch/$layout.log" 2>&1 <<EOF
read_lef $flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $flow_home/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $scratch/block.lef
read_verilog $scratch/tiny.v
link_design tiny
initialize_floorplan -die_area {0 0 43.2 43.2} -core_area {0 0 43.2 43.2} -site asap7sc7p5t
place_inst -name u_block -origin {10.8 10.8} -status FIRM
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create \$block \$name]
  \$net setSpecial
  \$net setSigType \$type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_connect -grid top -layers {M6 M7}
$macro_grid
pdngen
write_db $scratch/$layout.odb
EOF
  if [[ ! -f $scratch/$layout.odb ]]; then
    echo "partition_ir: MISS the $layout layout was not built"
    tail -n 10 "$scratch/$layout.log"
    missed=$((missed + 1))
  fi
done

python3 scripts/power_sources.py "$scratch/joined.odb" "$scratch/power.toml" >/dev/null
grep -v '^sources.VSS' "$scratch/power.toml" >"$scratch/no_vss.toml"
echo "not a layout" >"$scratch/text.odb"

# a sound grid within and over its limit
expect sound 0 "u_block" "PASS worst drop" -- \
  python3 scripts/partition_ir.py "$scratch/joined.odb" "$scratch/power.toml" --power u_block=10 --limit 50
expect over-limit 1 "FAIL worst drop" -- \
  python3 scripts/partition_ir.py "$scratch/joined.odb" "$scratch/power.toml" --power-default block=10 --limit 0.001

# no VSS source, a block whose pins float (also with the star tying them together), a block without
# power, a file that is no database
expect no-vss-source 2 "has no VSS source" -- \
  python3 scripts/partition_ir.py "$scratch/joined.odb" "$scratch/no_vss.toml" --power u_block=10
expect island 2 "FLOATING" "pins of u_block" "cannot be solved" -- \
  python3 scripts/partition_ir.py "$scratch/island.odb" "$scratch/power.toml" --power u_block=10
expect island-star 2 "FLOATING" "pins of u_block" -- \
  python3 scripts/partition_ir.py "$scratch/island.odb" "$scratch/power.toml" --power u_block=10 --inject star
expect no-power 2 "no power given for u_block" -- \
  python3 scripts/partition_ir.py "$scratch/joined.odb" "$scratch/power.toml"
expect not-a-layout 2 "cannot read" -- \
  python3 scripts/partition_ir.py "$scratch/text.odb" "$scratch/power.toml" --power u_block=10

if ((missed)); then
  echo "partition_ir: $missed MISSED"
  exit 1
fi
echo "partition_ir: every case as expected"

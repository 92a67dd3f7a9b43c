source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl
source $root/flow/common/clock.tcl
set mode [string range $::env(STAGE) 7 end]

# one mode a session, the extracted parasitics read for each corner
read_db $build/final.odb
load_corners {ss ff}
set ::clock_tree_built 1
read_mode $mode
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}
require_constrained $mode

report_insertion final_$mode {ss ff}
report_stage final_$mode
report_clock_skew -scenes ss
report_clock_skew -scenes ff

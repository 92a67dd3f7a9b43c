source $::env(TOP_FLOW)/load.tcl
source $::env(TOP_FLOW)/clock_report.tcl
read_db $build/4_1_cts.odb
read_timing {ss ff}
set_top_rc
set_wire_rc -clock -layer M6
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
elapsed "loaded"

# port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ::htree_taps [list u_slice0/clk u_slice1/clk u_elig/clk u_slice2/clk u_slice3/clk clock_top_root/A]
set htree_insts [lmap inst [$block getInsts] {
  if {![string match clock_root [$inst getName]] && ![string match clock_center [$inst getName]] &&
      ![string match clock_branch_* [$inst getName]] && ![string match clock_end_* [$inst getName]] &&
      [$inst getName] ne "clock_top_root"} continue
  set inst
}]
file mkdir $build/reports
report_taps $build/reports/4_cts_taps_built.rpt {ss ff}

# A routed partition's clock pin loads its tap with about 18 fF (cta_slice's final view), the top's own
# root buffer with 2 fF, and the same end buffers left the top's tap 40 ps early. The end buffer of the
# earliest tap takes, of the buffers no wider than itself, the one that leaves the least spread at SS,
# while the spread is over 10 ps and shrinks. Drive strength alone does not order their delays. A weak
# buffer's delay grows less at FF than a load's, so FF keeps part of the spread.
set tap_ends [dict create u_slice0/clk clock_end_slice0 u_slice1/clk clock_end_slice1 u_elig/clk clock_end_elig \
  u_slice2/clk clock_end_slice2 u_slice3/clk clock_end_slice3 clock_top_root/A clock_end_top]
set candidates [lmap name {BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2} {
  [ord::get_db] findMaster ${name}_ASAP7_75t_L
}]
proc tap_spread {} {
  set pairs [lsort -real -index 1 [lmap tap $::htree_taps {list $tap [pin_arrival $tap ss]}]]
  return [list [expr {[lindex $pairs end 1] - [lindex $pairs 0 1]}] [lindex $pairs 0 0]]
}
lassign [tap_spread] spread earliest
for {set round 0} {$round < 6 && $spread > 10.0} {incr round} {
  set end [$block findInst [dict get $tap_ends $earliest]]
  set best [$end getMaster]
  set best_spread $spread
  foreach master $candidates {
    if {[$master getWidth] > [[$end getMaster] getWidth] || $master eq [$end getMaster]} continue
    set kept [$end getMaster]
    # A swap leaves the wires as they are, so a trial only re-times the taps (the chosen swap is estimated
    # again below); with the wires estimated again for each trial the balance took 53 minutes (run cta_top_20).
    $end swapMaster $master
    set trial [lindex [tap_spread] 0]
    if {$trial < $best_spread - 0.5} {
      set best $master
      set best_spread $trial
    }
    $end swapMaster $kept
  }
  if {$best eq [$end getMaster]} break
  $end swapMaster $best
  estimate_parasitics -placement
  lassign [tap_spread] spread earliest
  puts [format "clock: %s now %s, tap spread %.1f ps" [$end getName] [$best getName] $spread]
}
report_taps $build/reports/4_cts_taps_balanced.rpt {ss ff}

source $::env(TOP_FLOW)/chains.tcl
restitch_by_leaf $block {20 21 22 23}
estimate_parasitics -placement

# The top's own tree is padded at its root into the window of 270 to 350 ps below its tap. The aim sits
# below the middle, because routed wires add to it.
set target 300.0
set root_net [[[$block findInst clock_top_root] findITerm Y] getNet]
set pad_x [ord::dbu_to_microns [[[$block findInst clock_top_root] getBBox] xMin]]
set pad_y [ord::dbu_to_microns [[[$block findInst clock_top_root] getBBox] yMin]]
proc own_insertion {} {
  lassign [own_tree_summary ss] - - mean
  return [expr {$mean - [pin_arrival clock_top_root/A ss]}]
}
set mean [own_insertion]
set step 0.0
set added 0
while {$mean + $step / 2 < $target && $added < 12} {
  set before $mean
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -location [list $pad_x $pad_y] \
    -buffer_name clock_top_pad_$added
  incr added
  estimate_parasitics -placement
  set mean [own_insertion]
  set step [expr {$mean - $before}]
}
puts [format "clock: %d pad buffers below clock_top_root, own tree %.1f ps from its tap at ss" $added $mean]
detailed_placement
estimate_parasitics -placement
report_taps $build/reports/4_cts_taps.rpt {ss ff}
elapsed "taps"

# The landing paths lose 50 to 70 ps from this estimate to the global route's (run cta_top_25), so every
# band under 60 ps of setup here is a candidate.
if {[info exists ::env(TOP_SKEW)] && $::env(TOP_SKEW)} {
  source $::env(TOP_FLOW)/skew.tcl
  skew_landing_bands $block 60.0 placement
  detailed_placement
  estimate_parasitics -placement
  elapsed "skew"
}

# setup, then hold at both corners
# The H-tree stays as drawn.
foreach inst $htree_insts {
  set_dont_touch [get_cells [$inst getName]]
}
foreach tap_net [lmap inst $htree_insts {[$inst findITerm Y] getNet}] {
  set_dont_touch [get_nets [$tap_net getName]]
}
report_summary $build/reports/4_cts_timing_built.rpt
report_checks -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $build/reports/4_cts_hold_endpoints.rpt

# The ingress cells enter at the mean clock arrival with no minimum delay, and 5% of a 540 ps clock path
# on either side leaves the FIFO slots about 50 ps short of hold. Each data and sideband input's port
# buffer becomes a delay cell, one for its four slots, in place of a hold buffer at every slot. The valid
# bit is left out: it enables the slot gates, whose clock comes 240 ps ahead of the registers'.
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delayed 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ig\d_cell_(data|sb)\[} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster $delay_master
      incr delayed
    }
  }
}
puts "hold: $delayed ingress port buffers are delay cells"
detailed_placement
estimate_parasitics -placement
source $::env(TOP_FLOW)/returns.tcl
set held_nets [hold_nets_into_held_cells $block]
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 20
elapsed "setup repair"
# The RVT delay cells join the hold repair. The platform's list bars them with the other *xp* cells, and
# one of them stands in for two or three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
# Hold buffers stay within a tenth of the cells, as the clock plan allows, and take no setup slack. A hold
# buffer on a valid input once delayed the slot gates' enables by 160 ps.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 10} message]} {
  puts "hold repair stopped: $message"
}
release_nets $held_nets
elapsed "hold repair"
align_slice_returns $block
detailed_placement
check_placement -verbose
connect_supplies
check_chain_ends $block {20 21 22 23 24}

write_db $build/4_cts.odb
elapsed "written"

# reports
estimate_parasitics -placement
report_taps $build/reports/4_cts_taps.rpt {ss ff}
report_summary $build/reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build/reports/4_cts_hold.rpt
report_design_area > $build/reports/4_cts_area.rpt

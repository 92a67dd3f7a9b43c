source $::env(TOP_FLOW)/load.tcl
read_db $build/3_1_global_place.odb
read_timing
read_sdc $::env(TOP_SDC)
set_top_rc
elapsed "loaded"
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]

# scan chains by location
source $::env(TOP_FLOW)/scan.tcl
stitch_top_chains $block

# port buffers and electrical repair
# Buffers for pins over the strips, and repeaters over them, move to the nearest channel, margin or column row.
estimate_parasitics -placement

buffer_ports -inputs -outputs

# The egress outputs run from the slices' north edges to the east edge over the slices, where no cell
# can stand. Each keeps its port buffer, which moves into the channel (for u_slice0 the north margin) just
# above its slice pin, beside the bf ports' buffers; the buffer then drives the wire over the slice
# to the east edge. Global placement's repeaters between the slice and the buffer go, and both nets are
# held, so that repair puts no buffer over the slice that legalisation would push into a channel's east
# end.
set egress_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^eg\d_cell_} [$bterm getName]]} continue
  lappend egress_ports $bterm
}
# The buffer returns and requests of u_slice1 to u_slice3 run straight down from the north edge on M7, in
# line with the slice's pin. An input's port buffer stands at the top of the north margin, below its port,
# and an output's in the channel above its slice, beside the pin; repeaters stand in the channels that
# the wire crosses, no two stages more than 130 um apart. With the input's port buffer in the channel
# above the slice, the port itself drove the 293 um wire down to u_slice3 (bf3_rd_sb[17], 340.7 ps, and
# -249.3 ps at global route of run cta_top_20); left in the north margin, the 1,635 buffers had spread
# sideways and the wires jogged on M6 over u_slice0, where global route overflowed. Repeaters that global
# placement put between such a port buffer and its slice go first, so that the chain meets the pin.
proc slice_pin_behind {port_buffer input slice} {
  set repeaters {}
  set far_side [$port_buffer findITerm [expr {$input ? "Y" : "A"}]]
  if {$far_side eq "NULL" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    return [list NULL {}]
  }
  set net [$far_side getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $port_buffer} continue
      if {[$iterm getInst] eq $slice} {
        return [list $iterm $repeaters]
      }
      if {$input == [$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] > 2} {
        return [list NULL {}]
      }
      lappend repeaters $inst
      set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
    set net $next
  }
  return [list NULL {}]
}

set slice_ports {}
set repeaters {}
foreach n {0 1 2 3} {
  set slice [$block findInst u_slice$n]
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL"} continue
    if {!($n > 0 && [regexp "^bf${n}_(rd|req)_" [$bterm getName]]) && ![regexp "^eg${n}_cell_" [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [slice_pin_behind [$iterm getInst] $input $slice] pin between
      if {$pin eq "NULL"} continue
      lappend slice_ports [list [$iterm getInst] $input $slice]
      lappend repeaters {*}[lmap inst $between {$inst getName}]
    }
  }
}
if {[llength $repeaters]} {
  remove_buffers {*}$repeaters
}
set return_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set die_top [[$block getDieArea] yMax]
set row_top [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
# the channels' rows just above each strip, north to south
set strip_bands {}
foreach name {u_slice0 u_slice1 u_elig u_slice2 u_slice3} {
  dict set strip_bands $name [expr {[[[$block findInst $name] getBBox] yMax] + [ord::microns_to_dbu 1.0]}]
}
set longest_stage [ord::microns_to_dbu 130.0]
# the repeaters' rows between a chain's start and its end, nearest the start first: from each stage the
# farthest channel within reach, until the end is within reach
proc return_stages {start end bands reach} {
  set stages {}
  set at $start
  while {abs($end - $at) > $reach} {
    set next {}
    foreach band $bands {
      if {($band - $at) * ($end - $at) <= 0 || abs($band - $at) > $reach || abs($band - $end) >= abs($at - $end)} continue
      if {$next eq {} || abs($band - $at) > abs($next - $at)} {
        set next $band
      }
    }
    if {$next eq {}} break
    lappend stages $next
    set at $next
  }
  return $stages
}
set moved 0
set return_cells {}
set return_stage_count 0
foreach entry $slice_ports {
  lassign $entry buffer input slice
  lassign [slice_pin_behind $buffer $input $slice] pin
  if {$pin eq "NULL"} continue
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set own [expr {[[$slice getBBox] yMax] + [ord::microns_to_dbu 1.0]}]
  set port [lindex [[[$buffer findITerm [expr {$input ? "A" : "Y"}]] getNet] getBTerms] 0]
  if {![regexp {^bf\d_} [$port getName]]} {
    $buffer setLocation $x $own
    $buffer setPlacementStatus PLACED
    incr moved
    continue
  }
  # the channels that the wire crosses between the north margin and its own slice's channel
  set crossed {}
  foreach name {u_slice1 u_elig u_slice2 u_slice3} {
    if {[$block findInst $name] eq $slice} break
    lappend crossed [dict get $strip_bands $name]
  }
  $buffer swapMaster $return_master
  set half [expr {[$return_master getWidth] / 2}]
  if {$input} {
    set start [expr {$row_top - [ord::microns_to_dbu 1.0]}]
    set stages [return_stages $start [[$pin getBBox] yMax] $crossed $longest_stage]
  } else {
    set start $own
    set stages [return_stages $start $die_top $crossed $longest_stage]
  }
  $buffer setLocation [expr {$x - $half}] $start
  $buffer setPlacementStatus PLACED
  lappend return_cells [$buffer getName]
  incr moved
  # each repeater goes in right after the port buffer, so the farthest goes in first
  set index 0
  foreach y [lreverse $stages] {
    set name "[$buffer getName]_stage$index"
    insert_buffer -buffer_cell [$return_master getName] -net [[[$buffer findITerm Y] getNet] getName] \
      -location [list [ord::dbu_to_microns [expr {$x - $half}]] [ord::dbu_to_microns $y]] -buffer_name $name
    # the new cell is the port buffer's one load, whatever name the resizer gave it
    set added NULL
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]} {
        set added [$iterm getInst]
      }
    }
    if {$added eq "NULL" || [$added getMaster] ne $return_master} {
      error "no repeater after port buffer [$buffer getName]"
    }
    lappend return_cells [$added getName]
    incr index
    incr return_stage_count
  }
}
puts "port buffers moved to the channels above their slices or the north margin: $moved, [llength $repeaters] repeaters between them removed"
puts "buffer returns and requests: [llength $return_cells] port buffers and repeaters, $return_stage_count of them repeaters in the channels crossed"
# their drive is chosen here, and repair neither resizes nor removes them
set_dont_touch [get_cells $return_cells]
set egress_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach bterm $egress_ports {
  set pins [[$bterm getNet] getITerms]
  set buffer [[lindex $pins 0] getInst]
  if {[llength $pins] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "egress port [$bterm getName] has no port buffer of its own"
  }
  set inner [[$buffer findITerm A] getNet]
  set slice_pins 0
  foreach iterm [$inner getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr slice_pins
    }
  }
  if {[llength [$inner getITerms]] != 2 || $slice_pins != 1} {
    error "egress port [$bterm getName]: its buffer does not meet the slice pin directly"
  }
  $buffer swapMaster $egress_master
  [$bterm getNet] setDoNotTouch 1
  $inner setDoNotTouch 1
}
puts "egress outputs with a port buffer above their slice pin: [llength $egress_ports]"

# station selects into the slices' ct_data and ct_sb pins
source $::env(TOP_FLOW)/stations.tcl
drive_stations $block BUFx12f_ASAP7_75t_R

# buffer_ports leaves scan_en alone under case analysis. The enable is then freed for the rest of the
# flow, so that its tree is built and the shift paths get hold repair.
set scan_enable_box [[$block findBTerm scan_en] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_enable_port \
  -location [list [ord::dbu_to_microns [$scan_enable_box xMin]] 1.0]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Each partition output that runs into the top's logic gets a buffer just outside its pin, so that the
# partition's driver sees one gate and no wire, and the buffer drives the route. Global placement puts the
# first load wherever its own loads pull it, 180 um up the column for a station's ct_hungry. The buffers
# are held in place and against removal by repair. Outputs that meet a port buffer edge to edge are left.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc feeds_port_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

set outside 1.0
set pin_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  set top [ord::dbu_to_microns [$box yMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [feeds_port_buffer $net]} continue
    lassign [pin_centre $iterm] x y
    if {abs($x - $left) < 0.5} {
      set x [expr {$left - $outside}]
    } elseif {abs($x - $right) < 0.5} {
      set x [expr {$right + $outside}]
    } elseif {abs($y - $top) < 0.5} {
      set y [expr {$top + $outside}]
    } else {
      set y [expr {$bottom - $outside}]
    }
    set name "[$inst getName]_[regsub -all {[\[\]]} [[$iterm getMTerm] getName] _]out"
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -net [$net getName] -location [list $x $y] -buffer_name $name
    lappend pin_buffers {*}[get_cells $name*]
  }
}
set_dont_touch $pin_buffers
puts "partition outputs buffered at their pins: [llength $pin_buffers]"
repair_design
detailed_placement -max_displacement {200 80}
foreach cell $pin_buffers {
  [[ord::get_db_block] findInst [get_full_name $cell]] setPlacementStatus FIRM
}
# improve_placement had taken 1,959 of the 2,180 egress buffers back to their ports on the east edge,
# where each slice pin drove the 190 um wire itself (-128 ps at eg2_cell_sb[17] at global route)
foreach bterm $egress_ports {
  [[lindex [[$bterm getNet] getITerms] 0] getInst] setPlacementStatus FIRM
}
# It had also taken 193 of u_slice0's 545 buffer-return port buffers from the north margin into the
# channels above u_slice1 and u_slice3, up to 287 um from their port and pin (bf0_rd_sb[17], -205.9 ps
# at global route of run cta_top_20). Every port's buffer, and the returns' repeaters, stay where
# legalisation put them.
set held_port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} continue
    $inst setPlacementStatus FIRM
    lappend held_port_buffers $inst
  }
}
foreach name $return_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
puts "port buffers held in place: [llength $held_port_buffers], with [llength $return_cells] return cells"
improve_placement
# repair may resize the port buffers later, and legalisation then moves them a little
foreach inst $held_port_buffers {
  if {[lsearch -exact $return_cells [$inst getName]] < 0} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
elapsed "port buffers and electrical repair"

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 10 -max_iterations 300
detailed_placement -max_displacement {200 80}
check_placement -verbose
elapsed "timing repair"

connect_supplies
write_db $build/3_place.odb
write_def $build/3_place.def

# reports
estimate_parasitics -placement
file mkdir $build/reports
report_wns -digits 1 > $build/reports/3_place_timing.rpt
report_tns -digits 1 >> $build/reports/3_place_timing.rpt
report_worst_slack -min -digits 1 >> $build/reports/3_place_timing.rpt
report_tns -min -digits 1 >> $build/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $build/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/3_place_hold.rpt
report_design_area > $build/reports/3_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/3_place_electrical.rpt

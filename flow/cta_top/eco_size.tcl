# The routed top's last repairs with larger and new cells, after the flavour swaps (eco.tcl), on the
# extracted parasitics of the swapped database:
# - each driver of a pin over its slew limit at any corner one size stronger, in its own flavour;
# - on the failing setup paths at SS, each cell whose output slew is over 100 ps one size stronger, in
#   rounds, a round kept only where it lowers the total negative slack;
# - hold endpoints at FF under the margin get delay cells in front of them, where setup has room.
# Every other cell stays LOCKED where it stands; the changed cells are legalised beside their places, the
# nets that they touch lose their wires and get a new global and detailed route, and the rest of the
# routing stands. The flavour swaps alone had left run cta_top_24 at -87.1 ps at SS with 60 slews in
# sign-off run 4 of run cta_top_22 (the wires, not the flavours, set those paths). TOP_ECO_SIZE = 1 runs
# the stage; otherwise (the default, top.mk) the swapped database is handed on unchanged.
source $::env(TOP_FLOW)/load.tcl
read_db $build/5_4_swapped.odb
set block [ord::get_db_block]
file mkdir $build/reports

proc write_final {} {
  global build
  write_db $build/final.odb
  write_def $build/final.def
  # the fillers stay in the netlist, as in the partitions: they have no Liberty view to remove them by
  write_verilog $build/final.v
}

if {![info exists ::env(TOP_ECO_SIZE)] || !$::env(TOP_ECO_SIZE)} {
  puts "eco size: left out (TOP_ECO_SIZE = 0), the swapped database is the final one"
  write_final
  exit
}

set spef $build/5_4_swapped.spef
exec env TOP_BUILD=$build TOP_FLOW=$::env(TOP_FLOW) TOP_PARTITION_LEFS=$::env(TOP_PARTITION_LEFS) \
  TOP_PARTITION_LIBS=$::env(TOP_PARTITION_LIBS) PLATFORM_DIR=$platform EXTRACT_INPUT=$build/5_4_swapped.odb \
  EXTRACT_OUTPUT=$spef openroad -no_init -exit -threads [sta::thread_count] $::env(TOP_FLOW)/extract.tcl \
  > $build/logs/5_4_extract.log 2>@1
read_timing {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_summary $build/reports/5_4_size_before.rpt
elapsed "extracted"

proc db_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

proc worst {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}

proc total_negative {} {
  sta::redirect_string_begin
  report_tns -max -digits 1
  set text [sta::redirect_string_end]
  if {![regexp {tns max (-?[0-9.]+)} $text - tns]} {
    error "eco size: unread TNS report: $text"
  }
  return $tns
}

# the next drive strength of a cell's family in the same flavour, among the cells that the flow may use
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(p(\d+))?(f?)_ASAP7_75t_(L|R|SL)$} $name - base whole - part fast vt]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {$barred || [regexp {^(HB|DFF|SDF|DHL|DLL|ICG)} $base]} {
      continue
    }
    set drive [expr {$whole + ($part eq "" ? 0.0 : "0.$part") + ($fast eq "f" ? 0.01 : 0.0)}]
    dict lappend families ${base}_$vt [list $drive $name]
  }
}
proc stronger_master {name} {
  if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(p(\d+))?(f?)_ASAP7_75t_(L|R|SL)$} $name - base whole - part fast vt]} {
    return ""
  }
  if {![dict exists $::families ${base}_$vt]} {
    return ""
  }
  set drive [expr {$whole + ($part eq "" ? 0.0 : "0.$part") + ($fast eq "f" ? 0.01 : 0.0)}]
  foreach entry [lsort -real -index 0 [dict get $::families ${base}_$vt]] {
    if {[lindex $entry 0] > $drive} {
      return [lindex $entry 1]
    }
  }
  return ""
}

# the clock's cells, the partitions and the cells of the scan and test logic keep their size
proc sizable {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(clkbuf|delaybuf|clkload|clock_|htree)} $name] ||
      [regexp {^(DFF|SDF|ICG|DHL|DLL|HB|TAP|FILL|cta_|fake)} $master]} {
    return 0
  }
  return 1
}

proc resize {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# pins over their slew limit at any corner
proc slew_pins {} {
  sta::find_timing -full_update
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line - name]} {
      lappend found $name
    }
  }
  return [lsort -unique $found]
}

# the data cells of the failing paths at SS, from the report in JSON, as in eco.tcl
proc setup_cells {} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes ss -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
    -format json
  set text [sta::redirect_string_end]
  set cells {}
  foreach {- source} [regexp -all -inline {"source_path": \[(.*?)\],\s*"target_clock"} $text] {
    foreach {- inst cell} [regexp -all -inline {"instance": "([^"]*)",\s*"cell": "([^"]*)"} $source] {
      if {$inst ne ""} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

proc output_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "INF" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# slews first: the driver of each net one size stronger, for up to three rounds
set upsized_slew 0
for {set round 0} {$round < 3} {incr round} {
  set pins [slew_pins]
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [db_instance $block [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || ![sizable $inst]} continue
      set next [stronger_master [[$inst getMaster] getName]]
      if {$next ne ""} {
        dict set drivers [$inst getName] [list $inst $next]
      }
    }
  }
  puts "eco size: slew round $round, [llength $pins] pins over their limit, [dict size $drivers] drivers one size stronger"
  if {![dict size $drivers]} break
  dict for {name pair} $drivers {
    resize {*}$pair
    incr upsized_slew
  }
}

# setup: cells of the failing paths with a slow output, a round at a time while the total improves
set upsized_setup 0
sta::find_timing -full_update
set tns [total_negative]
for {set round 0} {$round < 4} {incr round} {
  set chosen {}
  foreach name [setup_cells] {
    set inst [db_instance $block $name]
    if {$inst eq "NULL"} {
      error "eco size: path cell $name not in the database"
    }
    if {![sizable $inst] || [output_slew $inst] < 100.0} continue
    set next [stronger_master [[$inst getMaster] getName]]
    if {$next ne ""} {
      lappend chosen [list $inst [[$inst getMaster] getName] $next]
    }
  }
  if {![llength $chosen]} break
  foreach entry $chosen {
    lassign $entry inst old next
    resize $inst $next
  }
  sta::find_timing -full_update
  set now [total_negative]
  puts [format "eco size: setup round %d, %d cells one size stronger, setup ss %.1f ps, TNS %.1f ps (before %.1f)" \
    $round [llength $chosen] [worst ss max] $now $tns]
  if {$now <= $tns} {
    foreach entry $chosen {
      lassign $entry inst old next
      resize $inst $old
    }
    sta::find_timing -full_update
    puts "eco size: round $round taken back"
    break
  }
  set tns $now
  incr upsized_setup [llength $chosen]
}

# hold: delay cells in front of each endpoint at FF under the margin, where its setup at SS has room
set hold_margin 3.0
set delay_step 10.0
set delay_setup 35.0
set delay_master HB1xp67_ASAP7_75t_R
sta::redirect_string_begin
report_checks -path_delay min -scenes ff -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin \
  -format end
set text [sta::redirect_string_end]
set delay_cells 0
set hold_kept 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - name slack]} continue
  if {[string first / $name] < 0} {
    puts "eco size: output $name keeps hold $slack ps"
    incr hold_kept
    continue
  }
  set pin [get_pins $name]
  set count [expr {min(4, int(ceil(($hold_margin - $slack) / $delay_step)))}]
  set setup [get_property $pin slack_max]
  if {$setup < 10 + $count * $delay_setup} {
    puts "eco size: $name keeps hold $slack ps, setup $setup ps"
    incr hold_kept
    continue
  }
  set inst [db_instance $block [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_master -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_size_hold_$delay_cells -net_name eco_size_hold_net_$delay_cells
    incr delay_cells
  }
}
puts "eco size: $upsized_slew drivers stronger for slew, $upsized_setup cells for setup, $delay_cells delay cells\
  for hold ($hold_kept endpoints kept)"

# the changed cells a site clear of their neighbours, legalised beside their places; then every other cell
# as it was
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    $inst setPlacementStatus PLACED
  }
}
if {[llength $changed]} {
  set_placement_padding -instances [lmap inst $changed {get_cells [$inst getName]}] -left 1 -right 1
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master status
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus $status
    }
  }
}
# The nets of the changed cells lose their wires, and so do those of every cell within 1 um of one: the
# first attempt's router stopped in its first pass on a pin without access point (DRT-1231,
# u_broadcast0.ct_data[319]'s SE) on a net that the stage had not touched, and the sign-off command's
# manual (its closing notes) advises destroying such nets' wires too. The clock's nets keep theirs.
proc take_nets {inst touched_name} {
  upvar $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
      dict set touched [$net getName] $net
    }
  }
}
set reach [ord::microns_to_dbu 1.0]
set near 0
foreach inst $changed {
  take_nets $inst touched
}
set boxes [lmap inst $changed {
  set box [$inst getBBox]
  list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area xlo ylo xhi yhi
    if {[$box xMax] >= $xlo && [$box xMin] <= $xhi && [$box yMax] >= $ylo && [$box yMin] <= $yhi} {
      take_nets $inst touched
      incr near
      break
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco size: [llength $changed] new or resized cells and $near cells beside them, [dict size $touched] nets routed again"
global_route -end_incremental
connect_supplies
elapsed "placed and globally routed"

# The detailed route of those nets over the routing that stands runs after this session, which holds the
# whole top in memory, has ended (eco_attempts.tcl, then eco_route.tcl)
write_db $build/5_4_placed.odb
elapsed "placed database written"

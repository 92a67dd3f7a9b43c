source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/reports.tcl

# the last misses, repaired on the routed database against its extracted parasitics
# a second round starts from the final database with the sign-off run's parasitics
set input $build/route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
read_db $input
set block [ord::get_db_block]
pad_cells
load_corners {ss ff}
set ::clock_tree_built 1
read_mode func
set_dont_use $::env(DONT_USE)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-M5

if {[info exists ::env(ECO_PARASITICS)]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[string toupper $corner].spef
  }
  set eco_spef $::env(ECO_PARASITICS)/FF.spef
} else {
  set extract_log $build/logs/eco_extract.log
  exec env EXTRACT_INPUT=$input EXTRACT_OUTPUT=$build/reports/eco_routed.spef \
    openroad -no_init -exit -threads $::env(PARTITION_THREADS) $root/flow/common/extract.tcl > $extract_log 2>@1
  foreach corner {ss ff} {
    read_spef -corner $corner $build/reports/eco_routed.spef
  }
  set eco_spef $build/reports/eco_routed.spef
}
report_stage eco_routed

# setup first by threshold flavour alone: the flavours share every footprint and pin shape, so the wires stand
proc faster_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $name - base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name - base]} {
    return ${base}SL
  }
  return ""
}

proc db_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

# the data cells of the failing paths, from the report in JSON, since the points of a path crash the Tcl
# property call on some paths
proc setup_cells {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
    -format json
  set text [sta::redirect_string_end]
  set cells {}
  foreach {- source} [regexp -all -inline {"source_path": \[(.*?)\],\s*"target_clock"} $text] {
    foreach {- inst cell pin} [regexp -all -inline \
      {"instance": "([^"]*)",\s*"cell": "([^"]*)",\s*"verilog_src": "[^"]*",\s*"pin": "([^"]*)"} $source] {
      if {$inst eq "" || [regexp {^(clkbuf|delaybuf|clkload)} $inst]} {
        continue
      }
      lappend cells $inst $cell $pin
    }
  }
  return $cells
}

proc setup_swaps {block rounds margin} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing -full_update
    set chosen [dict create]
    foreach {name master pin} [setup_cells $margin] {
      # latches, clock gates and macros keep their flavour, and hold buffers too unless hold has room
      if {[regexp {^(DHL|DLL|ICG|fake)} $master]} {
        continue
      }
      set inst [db_instance $block $name]
      if {$inst eq "NULL"} {
        error "eco: path cell $name not in the database"
      }
      if {[regexp {^HB} $master]} {
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        if {[get_property $output slack_min] < 15} {
          continue
        }
      }
      set next [faster_master [[$inst getMaster] getName]]
      if {$next ne ""} {
        dict set chosen [$inst getName] [list $inst $next]
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name pair} $chosen {
      lassign $pair inst next
      $inst swapMaster [$db findMaster $next]
      incr swapped
    }
    sta::find_timing -full_update
    set scene [sta::find_scene ss]
    puts [format "eco: round %d, %d cells one flavour faster, setup ss %.1f ps" $round [dict size $chosen] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  }
  return $swapped
}

set swapped [setup_swaps $block 12 8]
puts "eco: $swapped flavour swaps"

# hold by the slower flavour, on cells of the failing paths that have setup slack to give
proc slower_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name - base]} {
    return ${base}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name - base]} {
    return ${base}R
  }
  return ""
}

# the endpoints come from the report's text, since the points of a min path crash the Tcl property call
proc hold_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes ff -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)} $line - inst pin]} {
      lappend found $inst $pin
    }
  }
  return $found
}

# each failing endpoint's chain of buffers back from its D pin
proc hold_swaps {block rounds margin} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing -full_update
    set chosen [dict create]
    foreach {name pin} [hold_endpoints] {
      set inst [db_instance $block $name]
      if {$inst eq "NULL"} {
        error "eco: hold endpoint $name not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq "NULL"} {
          break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} {
          break
        }
        set output [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
        set next [slower_master $master]
        if {$next ne "" && [get_property $output slack_max] >= $margin} {
          dict set chosen [$cell getName] [list $cell $next]
        }
        set net NULL
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    if {[dict size $chosen] == 0} {
      break
    }
    dict for {name pair} $chosen {
      lassign $pair inst next
      $inst swapMaster [$db findMaster $next]
      incr swapped
    }
    sta::find_timing -full_update
    set scene [sta::find_scene ff]
    puts [format "eco: round %d, %d buffers one flavour slower, hold ff %.1f ps" $round [dict size $chosen] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return $swapped
}

# an endpoint fed straight by a hold buffer of the slowest flavour keeps the capture flop's flavour with the
# shortest hold time, as long as its paths keep their setup margin
proc flop_swaps {block margin} {
  set db [ord::get_db]
  set swapped 0
  sta::find_timing -full_update
  foreach {name pin} [hold_endpoints] {
    set inst [db_instance $block $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH\S+_ASAP7_75t_)(R|L|SL)$} $master - base current]} {
      continue
    }
    set cell [get_cells [$inst getName]]
    set data [get_pins -of_objects $cell -filter "direction == input"]
    set best $current
    set best_slack [get_property [get_pins [$inst getName]/$pin] slack_min]
    foreach vt {R L SL} {
      if {$vt eq $current} {
        continue
      }
      $inst swapMaster [$db findMaster ${base}$vt]
      sta::find_timing -full_update
      set hold [get_property [get_pins [$inst getName]/$pin] slack_min]
      set setup [get_property [get_pins [$inst getName]/$pin] slack_max]
      set launch [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
      if {$hold > $best_slack && $setup >= $margin && $launch >= $margin} {
        set best $vt
        set best_slack $hold
      }
    }
    $inst swapMaster [$db findMaster ${base}$best]
    if {$best ne $current} {
      incr swapped
    }
  }
  sta::find_timing -full_update
  return $swapped
}

set slowed [hold_swaps $block 6 60]
puts "eco: [flop_swaps $block 5] capture flops in another flavour for hold"
puts "eco: $slowed flavour swaps for hold"
report_stage eco_swapped

# What the swaps leave is mended with new and larger cells on a route that keeps every other wire: slews
# by a stronger driver, hold by delay cells in front of each failing endpoint, in either mode. The shift
# mode's endpoints come from a session of its own (eco_shift.tcl), since one session holds one mode's
# constraints. Only the cells that change move, and only the nets that they touch are routed again. A
# detailed route of every net over its own old wires had left 442,319 markers at 30% of the first pass
# (slice run cta_slice_backend_5). The resizer's own repair refuses to run on the extracted parasitics
# once cells have changed (EST-0104), so the sizes are chosen here.
proc shift_hold_endpoints {margin} {
  global build root
  write_db $build/eco_shift.odb
  set log $build/logs/eco_shift.log
  exec env ECO_SHIFT_INPUT=$build/eco_shift.odb ECO_SHIFT_PARASITICS=$::eco_spef ECO_SHIFT_MARGIN=$margin \
    ECO_SHIFT_OUTPUT=$build/reports/eco_shift.hold openroad -no_init -exit -threads $::env(PARTITION_THREADS) \
    $root/flow/common/eco_shift.tcl > $log 2>@1
  set source [open $build/reports/eco_shift.hold]
  set found {}
  set ended 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {^ENDPOINT (\S+) (-?[0-9.]+)$} $line - name slack]} {
      lappend found $name $slack
    } elseif {$line eq "END"} {
      set ended 1
    } elseif {$line ne ""} {
      error "eco: unread line from the shift session: $line"
    }
  }
  close $source
  if {!$ended} {
    error "eco: the shift session's report has no end"
  }
  file delete $build/eco_shift.odb
  return $found
}

# endpoints of the session's own mode under the margin, with their slack
proc func_hold_endpoints {margin} {
  sta::find_timing -full_update
  sta::redirect_string_begin
  report_checks -path_delay min -scenes ff -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin \
    -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line - name slack]} {
      lappend found $name $slack
    }
  }
  return $found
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

# the next drive strength of a cell's family in the same flavour, or nothing
set dont_use_patterns $::env(DONT_USE)
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z][A-Za-z0-9]*?)x(\d+)(p(\d+))?(f?)_ASAP7_75t_(L|R|SL)$} $name - base whole - part fast vt]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_patterns {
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

# The margin to which the new cells mend hold, a level's own: the slice's flow extraction read the port
# path ct_data[417] at +6.1 ps at FF, over the 6 ps margin, where its sign-off runs 7 and 9 read -0.4 ps
set hold_margin [dict get {cta_slice 10.0 cta_elig 6.0} $level]
# HB1xp67 into one register: 12 to 16 ps at FF, counted low for hold, and 26 to 34 ps at SS, counted high
# against setup
set delay_step 10.0
set delay_setup 35.0
set delay_master HB1xp67_ASAP7_75t_R
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set slews [slew_pins]
set func_misses [func_hold_endpoints $hold_margin]
set shift_misses [shift_hold_endpoints $hold_margin]
puts "eco: [llength $slews] pins over their slew limit, hold endpoints under $hold_margin ps:\
  func [expr {[llength $func_misses] / 2}], shift [expr {[llength $shift_misses] / 2}]"

# ECO_NEW_CELLS = 0 keeps the swaps alone
set new_cells [expr {![info exists ::env(ECO_NEW_CELLS)] || $::env(ECO_NEW_CELLS)}]
if {!$new_cells} {
  puts "eco: new cells left out (ECO_NEW_CELLS = 0)"
}
# the router's report that matches the database this stage writes goes to reports/eco_final.drc, for the
# repair stage after it: the detailed route's, or the ECO's own route's where that stands; a second round
# from the final database starts from the repair stage's report
set input_drc $build/reports/route.drc
if {[info exists ::env(ECO_INPUT)]} {
  set input_drc $build/reports/repair_final.drc
}
proc keep_report {from} {
  global build
  file delete $build/reports/eco_final.drc
  if {[file exists $from]} {
    file copy $from $build/reports/eco_final.drc
  } else {
    # the router writes no report when it leaves no marker
    close [open $build/reports/eco_final.drc w]
  }
}
proc router_markers {file} {
  # the router writes no report when it leaves no marker, as in detail_route.tcl
  if {![file exists $file]} {
    return 0
  }
  set source [open $file]
  set count [regexp -all -line {^\s*violation type} [read $source]]
  close $source
  return $count
}
if {$new_cells && ([llength $slews] || [llength $func_misses] || [llength $shift_misses])} {
  # the swapped database stands if the new cells' route leaves more markers than the detailed route did
  write_db $build/eco_swapped.odb
  remove_fillers
  global_route -start_incremental
  # every cell that was there stays, and the legalizer finds room for the rest beside them
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement

  # slews: a net with several loads gets buffers in front of groups of its loads, ordered along x,
  # since the slice's long nets spread along its band and the wire, not the driver, sets their slew; a
  # net with few loads gets a stronger driver
  set split_nets 0
  set slew_buffers 0
  set upsized 0
  for {set round 0} {$round < 3 && [llength $slews]} {incr round} {
    set nets [dict create]
    foreach name $slews {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        puts "eco: slew at $name, no cell pin"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] == 1} {
        dict set nets [get_full_name $net] $net
      }
    }
    set changed 0
    dict for {name net} $nets {
      set loads {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [db_instance $block [get_full_name [get_cells -of_objects $load]]]
        lappend loads [list $load [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]]
      }
      # a buffer in front of a group of loads costs up to about 110 ps: on slice run 18 one such split on
      # the merge SRAMs' read address left setup at -72.8 ps, so a net whose driver has less setup slack
      # than that gets a stronger driver instead
      set slack 1e9
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set value [get_property $driver slack_max]
        if {[string is double -strict $value]} {
          set slack [expr {min($slack, $value)}]
        }
      }
      if {$round == 0 && [llength $loads] >= 4 && $slack >= 120.0} {
        set loads [lsort -integer -index 1 $loads]
        set groups [expr {int(ceil([llength $loads] / 6.0))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
          set group [lrange $loads $first [expr {$first + $size - 1}]]
          set x 0
          set y 0
          foreach entry $group {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
          }
          set x [ord::dbu_to_microns [expr {$x / [llength $group]}]]
          set y [ord::dbu_to_microns [expr {$y / [llength $group]}]]
          insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [lmap entry $group {lindex $entry 0}] \
            -location [list $x $y] -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
          incr slew_buffers
        }
        incr split_nets
        incr changed
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [db_instance $block [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL"} {
          error "eco: slew driver of $name not in the database"
        }
        set next [stronger_master [[$inst getMaster] getName]]
        if {$next eq ""} {
          puts "eco: slew driver [$inst getName] ([[$inst getMaster] getName]) has no stronger size"
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        $inst setPlacementStatus PLACED
        incr upsized
        incr changed
      }
    }
    puts "eco: slew round $round, [dict size $nets] nets, $changed changed"
    if {$changed == 0} {
      break
    }
    set slews [slew_pins]
  }
  puts "eco: $split_nets nets split by $slew_buffers buffers, $upsized drivers stronger"
  puts "eco: [llength $slews] pins over their slew limit left, as the new nets have no wires yet"

  # hold: a chain of delay cells in front of each endpoint, as long as the functional setup allows
  set misses [dict create]
  foreach {name slack} [concat $func_misses $shift_misses] {
    if {![dict exists $misses $name] || $slack < [dict get $misses $name]} {
      dict set misses $name $slack
    }
  }
  set delay_cells 0
  dict for {name slack} $misses {
    if {[string first / $name] < 0} {
      puts "eco: output $name keeps hold $slack ps"
      continue
    }
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      error "eco: hold endpoint $name not found"
    }
    set count [expr {min(4, int(ceil(($hold_margin - $slack) / $delay_step)))}]
    set setup [get_property $pin slack_max]
    if {$setup < 10 + $count * $delay_setup} {
      # as many as the setup allows, where they bring the endpoint to hold without the margin
      set fit [expr {int(floor(($setup - 10) / $delay_setup))}]
      if {$fit < 1 || $slack + $fit * $delay_step < 0} {
        puts "eco: $name keeps hold $slack ps, setup $setup ps"
        continue
      }
      puts "eco: $name gets $fit of $count delay cells, setup $setup ps"
      set count $fit
    }
    set inst [db_instance $block [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      error "eco: hold endpoint $name not in the database"
    }
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_master -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$delay_cells -net_name eco_hold_net_$delay_cells
      incr delay_cells
    }
  }
  puts "eco: $delay_cells delay cells in front of [dict size $misses] hold endpoints"

  # The new and resized cells are placed a site clear of their neighbours, then every cell is as it was.
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed_cells [get_cells [$inst getName]]
    }
  }
  if {[llength $changed_cells]} {
    set_placement_padding -instances $changed_cells -left 1 -right 1
  }
  detailed_placement
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend moving $inst
      continue
    }
    lassign [dict get $before $name] master status
    if {$master ne [[$inst getMaster] getName]} {
      lappend moving $inst
    }
    $inst setPlacementStatus $status
  }
  foreach inst $moving {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set touched [dict create]
  foreach inst $moving {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $moving] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental

  # The detailed route runs in a session of its own (eco_route.tcl). The router can stop on a pin without an
  # access point (DRT-1231), on a cell that the ECO did not touch: a net that was routed before and that a
  # pass rips up finds its access blocked by the kept wires of the nets around it. Each stop takes the wires of
  # every net on the cells within a micron of the named pins' cells, and the route runs again; a pin named
  # twice, or a fourth stop, sends the whole partition back to the global route's guides, which the database
  # keeps, with every pin's access points computed anew.
  set attempt 0
  set whole 0
  set named [dict create]
  while {1} {
    incr attempt
    write_db $build/eco_placed.odb
    file delete $build/eco_routed.odb $build/reports/eco.drc
    set log $build/logs/eco_route_$attempt.log
    set failed [catch {exec env ECO_ROUTE_INPUT=$build/eco_placed.odb ECO_ROUTE_OUTPUT=$build/eco_routed.odb \
      openroad -no_init -exit -threads $::env(PARTITION_THREADS) $root/flow/common/eco_route.tcl > $log 2>@1}]
    set source [open $log]
    set text [read $source]
    close $source
    if {!$failed && ![regexp {\[ERROR |\nError: } $text] && [file exists $build/eco_routed.odb]} {
      puts "eco: detailed route done in attempt $attempt ($log)"
      break
    }
    set pins [lsort -unique [regexp -all -inline {\[ERROR DRT-1231\] Pin \S+ does not have access point} $text]]
    if {$whole || [llength $pins] == 0} {
      error "eco: the detailed route stopped in attempt $attempt, see $log"
    }
    set again 0
    set nets [dict create]
    foreach line $pins {
      regexp {Pin (\S+) does} $line - pin
      if {[dict exists $named $pin]} {
        set again 1
      }
      dict set named $pin 1
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco: no instance for the pin $pin named in $log"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] - 1000}]
      set x1 [expr {[$box xMax] + 1000}]
      set y0 [expr {[$box yMin] - 270}]
      set y1 [expr {[$box yMax] + 270}]
      foreach other [$block getInsts] {
        set near [$other getBBox]
        if {[$near xMax] <= $x0 || [$near xMin] >= $x1 || [$near yMax] <= $y0 || [$near yMin] >= $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
    if {$again || $attempt >= 4} {
      set whole 1
      set destroyed 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "eco: attempt $attempt stopped on [llength $pins] pins without an access point; the wires of all\
        $destroyed signal nets go, and the route runs whole from the guides"
    } else {
      dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt stopped on [llength $pins] pins without an access point; their\
        [dict size $nets] nets on and around their cells lose their wires too"
    }
  }
  file delete $build/eco_placed.odb
  set before_markers [router_markers $input_drc]
  set after_markers [router_markers $build/reports/eco.drc]
  # more markers than before keep the swapped database: cta_elig's delay cells left 354 against 6, and the
  # slice's second round on its sign-off parasitics (run cta_slice_backend_12b) 17 against 2, which the
  # repair stage could not take back, since a partial route of the routed slice stops on DRT-1231
  if {$after_markers > $before_markers} {
    puts "eco: the new cells' route left $after_markers router markers against $before_markers after the\
      detailed route, so the swapped database stands without them"
    file rename -force $build/eco_swapped.odb $build/eco.odb
    file delete $build/eco_routed.odb
    keep_report $input_drc
  } else {
    puts "eco: $after_markers router markers after the new cells' route, $before_markers before"
    file rename -force $build/eco_routed.odb $build/eco.odb
    file delete $build/eco_swapped.odb
    keep_report $build/reports/eco.drc
  }
} else {
  require_power_grid
  write_stage eco
  keep_report $input_drc
}

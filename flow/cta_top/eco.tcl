# The routed top's last timing repairs, on its extracted parasitics: threshold-flavour swaps alone. The
# flavours share every footprint and pin shape, so no wire moves and no net is routed again. Setup first:
# each cell of a failing path at SS one flavour faster, where its hold at FF has room; then hold: the
# buffers in front of each failing endpoint at FF, and the first gate, one flavour slower, where their setup
# at SS has room.
# Slews and capacitance need larger cells, which this stage does not place; they are repaired with a
# margin before routing (global_route.tcl). The shift mode is not timed here: the sign-off run times it.
source $::env(TOP_FLOW)/load.tcl
read_db $build/5_3_fill.odb
set block [ord::get_db_block]
set spef $build/5_3_fill.spef
exec env TOP_BUILD=$build TOP_FLOW=$::env(TOP_FLOW) TOP_PARTITION_LEFS=$::env(TOP_PARTITION_LEFS) \
  TOP_PARTITION_LIBS=$::env(TOP_PARTITION_LIBS) PLATFORM_DIR=$platform EXTRACT_INPUT=$build/5_3_fill.odb \
  EXTRACT_OUTPUT=$spef openroad -no_init -exit -threads [sta::thread_count] $::env(TOP_FLOW)/extract.tcl \
  > $build/logs/5_3_extract.log 2>@1
read_timing {ss ff}
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
# the constraints after the parasitics (the port budgets' reference pin is chosen from the arrivals that the
# timer sees), and the parasitics again after the constraints' loads, as in the sign-off's own timing
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
file mkdir $build/reports
report_summary $build/reports/5_3_eco_before.rpt
elapsed "extracted"

proc flavour_step {name faster} {
  set order [expr {$faster ? {R L SL} : {SL L R}}]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name - base vt]} {
    return ""
  }
  set at [lsearch $order $vt]
  if {$at == 2} {
    return ""
  }
  return $base[lindex $order [expr {$at + 1}]]
}

proc db_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  return $inst
}

proc output_slack {inst delay} {
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the data cells of the failing paths at SS, from the report in JSON (the clock's cells stay as built)
proc setup_cells {margin} {
  sta::redirect_string_begin
  report_checks -path_delay max -scenes ss -group_path_count 500 -endpoint_path_count 1 -slack_max $margin \
    -format json
  set text [sta::redirect_string_end]
  set cells {}
  foreach {- source} [regexp -all -inline {"source_path": \[(.*?)\],\s*"target_clock"} $text] {
    foreach {- inst cell} [regexp -all -inline \
      {"instance": "([^"]*)",\s*"cell": "([^"]*)"} $source] {
      if {$inst eq "" || [regexp {^(clkbuf|delaybuf|clkload|clock_)} $inst] || [regexp {^(ICG|DHL|DLL|cta_)} $cell]} {
        continue
      }
      lappend cells $inst
    }
  }
  return [lsort -unique $cells]
}

proc hold_endpoints {} {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes ff -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/(\S+) \(\S+\)\s+\S+\s+\S+\s+-?[0-9.]+ \(VIOLATED\)} $line - inst pin]} {
      lappend found $inst $pin
    }
  }
  return $found
}

proc worst {corner delay} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
}

# Cells held against repair (the partitions' pin buffers, the buffer returns' chains) may change flavour
# here, which moves nothing; the clock's cells are left out by name.
proc swap_flavour {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $held
}

set db [ord::get_db]
set swapped_setup 0
for {set round 0} {$round < 10} {incr round} {
  sta::find_timing -full_update
  set chosen {}
  foreach name [setup_cells 5] {
    set inst [db_instance $block $name]
    if {$inst eq "NULL"} {
      error "eco: path cell $name not in the database"
    }
    set next [flavour_step [[$inst getMaster] getName] 1]
    if {$next eq "" || [output_slack $inst min] < 15} continue
    lappend chosen $inst $next
  }
  if {![llength $chosen]} break
  foreach {inst next} $chosen {
    swap_flavour $inst [$db findMaster $next]
    incr swapped_setup
  }
  sta::find_timing -full_update
  puts [format "eco: setup round %d, %d cells one flavour faster, setup ss %.1f ps, hold ff %.1f ps" $round \
    [expr {[llength $chosen] / 2}] [worst ss max] [worst ff min]]
}

set swapped_hold 0
for {set round 0} {$round < 6} {incr round} {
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
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [regexp {^(clkbuf|delaybuf|clock_)} [$driver getName]] ||
          [regexp {^(DFF|SDF|ICG|DHL|DLL|cta_|fake)} [[$driver getMaster] getName]]} {
        break
      }
      set next [flavour_step [[$driver getMaster] getName] 0]
      if {$next ne "" && [output_slack $driver max] >= 60} {
        dict set chosen [$driver getName] [list $driver $next]
      }
      # through buffers and inverters the chain goes on; a gate is the last cell taken
      if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {![dict size $chosen]} break
  dict for {name pair} $chosen {
    lassign $pair inst next
    swap_flavour $inst [$db findMaster $next]
    incr swapped_hold
  }
  sta::find_timing -full_update
  puts [format "eco: hold round %d, %d buffers one flavour slower, setup ss %.1f ps, hold ff %.1f ps" $round \
    [dict size $chosen] [worst ss max] [worst ff min]]
}
puts "eco: $swapped_setup swaps for setup, $swapped_hold for hold"
elapsed "swaps"

report_summary $build/reports/5_3_eco_after.rpt
# the sizing stage (eco_size.tcl) writes the final database, DEF and netlist from this one
write_db $build/5_4_swapped.odb

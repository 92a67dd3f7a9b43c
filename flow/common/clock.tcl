proc sram_clock_pins {block} {
  set found {}
  foreach inst [sram_instances $block] {
    foreach pin {rclk wclk} {
      lappend found [$inst findITerm $pin]
    }
  }
  return $found
}

# the tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the
# flops, so their clock pins leave the net before it runs and join the register tree after it
proc detach_sram_clocks {block} {
  set pins [sram_clock_pins $block]
  foreach iterm $pins {
    $iterm disconnect
  }
  puts "clock: [llength $pins] SRAM clock pins detached"
  return $pins
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# leaf nets of the ungated tree: from the clock pin through the tree's buffers, those that reach
# register clock pins; nets behind a clock gate stay out, or an SRAM would stop with its gate
proc leaf_clock_nets {block} {
  set found {}
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match clock_pad* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
          }
        }
      } elseif {[string match SDFH* $master]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend found $net
    }
  }
  return $found
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each SRAM gets a buffer of its own beside its clock pins, driven from the net that feeds the
# nearest leaf buffer, so that it sits at the level of the registers around it
proc attach_sram_clocks {block pins buffer} {
  set leaves {}
  foreach net [leaf_clock_nets $block] {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      lappend leaves $driver
    }
  }
  if {![llength $leaves]} {
    error "clock: the tree has no leaf buffers"
  }
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  foreach {read write} $pins {
    lassign [pin_center $read] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [[$leaf getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [[[$best getInst] findITerm A] getNet]
    set inst [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$inst findITerm A] connect $parent
    [$inst findITerm Y] connect $net
    $read connect $net
    $write connect $net
    $inst setLocation [expr {$x - [um $block 3.0]}] $y
    $inst setPlacementStatus PLACED
    puts [format "clock: %s on %s beside %s, %.1f um away" [[$read getInst] getName] [$inst getName] \
      [[$best getInst] getName] [to_um $block $best_distance]]
    incr index
  }
}

# clock arrival (rise, late) at every register and SRAM clock pin of one corner, in ps
proc sink_latencies {corner} {
  global sram_master
  sta::worst_slack_cmd max
  set pins [sta::all_registers -clock_pins]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *]] {
    if {[string match *clk [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
        dict set found [sta::get_full_name $pin] [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

proc latency_summary {corner} {
  set values [dict values [sink_latencies $corner]]
  if {![llength $values]} {
    error "clock: no clock arrival at any sink in $corner"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high]
}

proc report_insertion {stage corners} {
  global build
  file mkdir $build/reports
  set sink [open $build/reports/$stage.clock w]
  foreach corner $corners {
    set latencies [sink_latencies $corner]
    lassign [latency_summary $corner] count low mean high
    set line [format "clock: %s %s insertion min %.1f mean %.1f max %.1f skew %.1f ps over %d sinks" \
      $stage $corner $low $mean $high [expr {$high - $low}] $count]
    puts $line
    puts $sink $line
    dict for {pin value} $latencies {
      if {[string match *clk $pin]} {
        puts $sink [format "  %-60s %.1f" $pin $value]
      }
    }
  }
  close $sink
}

# the faster tree is padded at its root: buffers between the clock pin and the tree, until the mean
# arrival at the slow corner reaches the target
proc pad_clock_root {block buffer target corner} {
  set port [$block findBTerm clk]
  lassign [pin_center_bterm $block $port] x y
  set core [$block getCoreArea]
  set x [to_um $block [expr {max($x, [$core xMin]) + [um $block 2.0]}]]
  set y [to_um $block $y]
  estimate_parasitics -placement
  set mean [lindex [latency_summary $corner] 2]
  set step 0.0
  set added 0
  while {$mean + $step / 2 < $target && $added < 12} {
    set before $mean
    insert_buffer -buffer_cell $buffer -net [[$port getNet] getName] -location [list $x $y] \
      -buffer_name clock_pad_$added
    incr added
    estimate_parasitics -placement
    set mean [lindex [latency_summary $corner] 2]
    set step [expr {$mean - $before}]
  }
  puts [format "clock: %d pad buffers at the root, mean %.1f ps at %s against %.1f" $added $mean $corner $target]
}

proc pin_center_bterm {block bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# synchronizer stages keep their asynchronous reset and stay out of the chains
proc is_synchronizer_stage {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm RESETN] ne "NULL" || [$master findMTerm SETN] ne "NULL"}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# DFFHQN becomes SDFH of the same drive and flavour; odb can't swap masters with more pins, so each is rebuilt
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_synchronizer_stage $inst]} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "scan: no scan twin of $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH, $kept synchronizer stages kept"
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name] && ![is_synchronizer_stage $inst]} {
      error "scan: [$inst getName] ($name) has no scan twin"
    }
  }
}

proc scan_flops {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# chains by location: the flops in equal horizontal strips, one a chain, each run east along the lower
# half of its strip and back west along the upper half, so that it starts and ends near the west scan pins
proc stitch_scan_chains {block chains} {
  set flops {}
  foreach inst [scan_flops $block] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  if {$total < 2 * $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chains}]
    set strip [lrange $flops $start [expr {$stop - 1}]]
    set half [expr {[llength $strip] / 2}]
    set outward [lsort -integer -index 0 [lrange $strip 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 0 [lrange $strip $half end]]
    set from [port_net $block "scan_in\[$chain\]"]
    foreach entry [concat $outward $homeward] {
      set inst [lindex $entry 2]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $from
      set from [pin_net $inst QN]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $from
      }
    }
    drive_scan_out $block "scan_out\[$chain\]" $from
    puts "scan: chain $chain has [llength $strip] flops"
    set start $stop
  }
}

# the RTL ties scan_out low, through a buffer or straight from a tie cell; the floorplan takes the
# constant away, so that stitching in a timing session only connects pins
proc free_scan_outputs {block chains} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver NULL
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      $driver disconnect
      remove_idle_tie $inst
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
      set tie [$input getNet]
      $input disconnect
      foreach iterm [$tie getITerms] {
        remove_idle_tie [$iterm getInst]
      }
    } else {
      error "scan: scan_out\[$chain\] is driven by $master"
    }
  }
}

proc remove_idle_tie {inst} {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# the chain's last QN to the port, through the buffer that the constant left
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [[$iterm getInst] findITerm A] connect $net
        return
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
}

# the net that feeds a chain's first flop: behind the input buffer of scan_in where there is one
proc chain_head {block name} {
  set net [port_net $block $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# After the tree, each chain is stitched again with the flops of one leaf clock net next to each other, so
# that a link crosses between branches only where one leaf's flops end; the chains keep their strips.
proc restitch_by_clock {block chains} {
  set flops {}
  foreach inst [scan_flops $block] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]
  set width [[$block getDieArea] dx]

  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chains}]
    set strip [lrange $flops $start [expr {$stop - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 1]

    # place along the strip's loop: east along its lower half, west along its upper half
    set groups [dict create]
    foreach entry $strip {
      lassign $entry x y inst
      set along [expr {$y < $middle ? $x : 2 * $width - $x}]
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf [list $along $inst]
    }
    set ordered {}
    foreach leaf [dict keys $groups] {
      set members [lsort -integer -index 0 [dict get $groups $leaf]]
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ordered [list [expr {$sum / [llength $members]}] $members]
    }

    set from [chain_head $block "scan_in\[$chain\]"]
    foreach group [lsort -integer -index 0 $ordered] {
      foreach member [lindex $group 1] {
        set inst [lindex $member 1]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $from
        set from [pin_net $inst QN]
        if {$from eq "NULL"} {
          set from [odb::dbNet_create $block "scan_link_[$inst getId]"]
          [$inst findITerm QN] connect $from
        }
      }
    }
    drive_scan_out $block "scan_out\[$chain\]" $from
    puts "scan: chain $chain restitched, [llength $strip] flops on [dict size $groups] leaf nets"
    set start $stop
  }
  remove_idle_scan_cells $block
}

# buffers that drove only the old links, and the link nets left without a load
proc remove_idle_scan_cells {block} {
  set removed 1
  set count 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst findITerm Y]
      set net [$out getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        $out disconnect
        odb::dbNet_destroy $net
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        incr count
        set removed 1
      }
    }
  }
  foreach net [$block getNets] {
    if {[string match scan_link_* [$net getName]] && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  puts "scan: $count idle buffers removed"
}

source [file dirname [info script]]/../common/scan.tcl

# the clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [pin_net $inst CLK]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [pin_net $driver A]
    } else {
      break
    }
  }
  error "scan: no clock port behind [$inst getName]"
}

# The top's own chains: clk on scan_in/scan_out 20 to 23, hclk on 24. A synchronizer stage never ends a
# chain.
proc stitch_top_chains {block} {
  set by_clock [dict create clk {} hclk {}]
  foreach inst [scan_flops $block] {
    lassign [$inst getLocation] x y
    dict lappend by_clock [clock_port $inst] [list $x $y $inst]
  }
  stitch_by_location $block [dict get $by_clock clk] {20 21 22 23}
  stitch_by_location $block [dict get $by_clock hclk] {24}
}

proc is_sync_stage {inst} {
  return [string match *_sync.stage* [$inst getName]]
}

# The flops of each clock net (a clock gate's output, or the clock pin) are taken together, so that a scan
# link joins two flops of one branch of the tree and needs no hold buffer for the skew between branches.
# Within a net the order runs through bands a few rows tall, east along one band and west along the next.
# The column is tall and narrow, so an order by x over a whole share would hop up and down it at every
# link. The chains then take equal shares of that order.
proc stitch_by_location {block flops ports} {
  set groups [dict create]
  foreach entry $flops {
    dict lappend groups [[pin_net [lindex $entry 2] CLK] getName] $entry
  }
  set order {}
  foreach name [lsort -dictionary [dict keys $groups]] {
    lappend order {*}[snake_order [dict get $groups $name]]
  }
  set total [llength $order]
  set chains [llength $ports]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stop [expr {($chain + 1) * $total / $chains}]
    set links [lrange $order $start [expr {$stop - 1}]]
    # a synchronizer stage at the end moves to the front
    while {[is_sync_stage [lindex $links end]]} {
      set links [linsert [lrange $links 0 end-1] 0 [lindex $links end]]
    }
    set port [lindex $ports $chain]
    set from [port_net $block "scan_in\[$port\]"]
    foreach inst $links {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $from
      set from [pin_net $inst QN]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_link_[$inst getId]"]
        [$inst findITerm QN] connect $from
      }
    }
    drive_scan_out $block "scan_out\[$port\]" $from
    puts "scan: chain $port has [llength $links] flops"
    set start $stop
  }
}

proc snake_order {entries} {
  set band [ord::microns_to_dbu 2.7]
  set order {}
  set eastward 1
  set rows {}
  set band_top ""
  foreach entry [lsort -integer -index 1 $entries] {
    if {$band_top ne "" && [lindex $entry 1] >= $band_top} {
      lappend order {*}[band_order $rows $eastward]
      set eastward [expr {!$eastward}]
      set rows {}
      set band_top ""
    }
    if {$band_top eq ""} {
      set band_top [expr {[lindex $entry 1] + $band}]
    }
    lappend rows $entry
  }
  lappend order {*}[band_order $rows $eastward]
  return $order
}

proc band_order {entries eastward} {
  set sorted [lsort -integer -index 0 $entries]
  if {!$eastward} {
    set sorted [lreverse $sorted]
  }
  return [lmap entry $sorted {lindex $entry 2}]
}

# The RTL ties the top's own scan outputs low. The floorplan takes the constant and its buffer away, and
# stitching connects the port to the chain's last flop; port buffering follows.
proc free_top_scan_outputs {block ports} {
  foreach port $ports {
    set bterm [$block findBTerm "scan_out\[$port\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        $iterm disconnect
        remove_idle_tie $inst
      } elseif {[string match BUF* $master]} {
        set tie [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$tie ne "NULL"} {
          foreach tie_iterm [$tie getITerms] {
            remove_idle_tie [$tie_iterm getInst]
          }
        }
      } else {
        error "scan: scan_out\[$port\] is driven by $master"
      }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

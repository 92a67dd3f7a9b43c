# clock arrivals across the levels, in a flat session with propagated clocks

set partition_trees {u_slice0 u_slice1 u_elig u_slice2 u_slice3}
set own_tap clock_top_root/A

# latest rising arrival of clk at a leaf pin, in ps
proc clock_arrival {pin} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock] || $clock ne "clk"} continue
      set value [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
    $paths finish
  }
  return $arrival
}

# A partition's clk pin is hierarchical here and has no arrival of its own, so its tap is the earliest
# of the cells that the pin drives inside the partition.
proc tap_arrival {tap} {
  set pin [get_pins $tap]
  if {[$pin is_leaf]} {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      error "clock: no arrival of clk at $tap"
    }
    return [list $arrival $tap]
  }
  set inside "[file dirname $tap]/"
  set found ""
  set iterator [[$pin net] connected_pin_iterator]
  while {[$iterator has_next]} {
    set load [$iterator next]
    if {![$load is_leaf] || ![$load is_load] || ![string match $inside* [get_full_name $load]]} continue
    set arrival [clock_arrival $load]
    if {$arrival ne "" && ($found eq "" || $arrival < [lindex $found 0])} {
      set found [list $arrival [get_full_name $load]]
    }
  }
  $iterator finish
  if {$found eq ""} {
    error "clock: no cell inside [file dirname $tap] is clocked from $tap"
  }
  return $found
}

proc tree_of {name} {
  foreach tree $::partition_trees {
    if {[string match $tree/* $name]} {
      return $tree
    }
  }
  return top
}

# register clock pins of clk and both clock pins of every register file, by tree
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock clk] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach inst [get_cells -hierarchical -quiet -filter {ref_name =~ fakeregfile_*}] {
    foreach name {rclk wclk} {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {[llength $pin]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  set trees {}
  dict for {name pin} $sinks {
    dict lappend trees [tree_of $name] [list $name $pin]
  }
  return $trees
}

# one line a tap and a tree, read by the driver
proc report_clock_arrivals {file corner} {
  set sink [open $file w]
  set taps {}
  foreach tree $::partition_trees {
    lassign [tap_arrival $tree/clk] arrival at
    dict set taps $tree $arrival
    puts $sink [format "TAP\t%s\t%s\t%s/clk\t%.2f\t%s" $corner $tree $tree $arrival $at]
  }
  lassign [tap_arrival $::own_tap] arrival at
  dict set taps top $arrival
  puts $sink [format "TAP\t%s\ttop\t%s\t%.2f\t%s" $corner $::own_tap $arrival $at]

  dict for {tree sinks} [clock_sinks] {
    set arrivals {}
    foreach entry $sinks {
      lassign $entry name pin
      set arrival [clock_arrival $pin]
      if {$arrival eq ""} {
        puts $sink "UNCLOCKED\t$corner\t$tree\t$name"
      } else {
        lappend arrivals [list $name $arrival]
      }
    }
    if {![llength $arrivals]} continue
    set values [lmap entry $arrivals {lindex $entry 1}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $sink [format "TREE\t%s\t%s\t%d\t%.2f\t%.2f\t%.2f\t%.2f" $corner $tree [llength $values] \
      [dict get $taps $tree] $low $mean $high]
    set ordered [lsort -real -index 1 $arrivals]
    puts $sink [format "EARLIEST\t%s\t%s\t%s\t%.2f" $corner $tree {*}[lindex $ordered 0]]
    puts $sink [format "LATEST\t%s\t%s\t%s\t%.2f" $corner $tree {*}[lindex $ordered end]]
  }
  close $sink
}

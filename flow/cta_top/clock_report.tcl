# latest rising clock arrival at a pin, in ps, for one corner
proc pin_arrival {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
      set value [sta::time_sta_ui [$path arrival]]
      if {$arrival eq "" || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "clock: no arrival at $pin_name in $corner"
  }
  return $arrival
}

# the top's own registers of one clock, through its gates
proc own_clock_pins {clock} {
  set found {}
  foreach pin [sta::all_registers -clock_pins -clock [get_clocks $clock]] {
    if {![string match u_slice* [get_full_name $pin]] && ![string match u_elig* [get_full_name $pin]]} {
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

proc own_tree_summary {corner} {
  set pins [own_clock_pins clk]
  set values [lmap pin $pins {pin_arrival $pin $corner}]
  set ::latest_own_pins [lrange [lsort -real -decreasing -index 1 [lmap pin $pins value $values {list $pin $value}]] 0 4]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high]
}

# arrival at each tap, spread, and the top's own tree below its tap
proc report_taps {file corners} {
  set sink [open $file w]
  foreach corner $corners {
    set arrivals {}
    foreach tap $::htree_taps {
      lappend arrivals [pin_arrival $tap $corner]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    foreach tap $::htree_taps arrival $arrivals {
      set line [format "htree %s %-20s %6.1f ps" $corner $tap $arrival]
      puts $line
      puts $sink $line
    }
    lassign [own_tree_summary $corner] count low mean high
    set top_tap [pin_arrival clock_top_root/A $corner]
    set lines [list [format "htree %s tap spread %.1f ps" $corner $spread] \
      [format "own tree %s from its tap: min %.1f mean %.1f max %.1f ps over %d registers" $corner \
        [expr {$low - $top_tap}] [expr {$mean - $top_tap}] [expr {$high - $top_tap}] $count]]
    foreach entry $::latest_own_pins {
      lappend lines [format "  latest %-50s %6.1f ps" {*}$entry]
    }
    foreach line $lines {
      puts $line
      puts $sink $line
    }
  }
  close $sink
}

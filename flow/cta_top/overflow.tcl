# overflowing gcell edges in a congestion report of the global router
proc overflow_count {markers} {
  set count 0
  # the router writes no report when nothing overflows
  if {![file exists $markers]} {
    return 0
  }
  set source [open $markers]
  foreach line [split [read $source] "\n"] {
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      incr count $amount
    }
  }
  close $source
  return $count
}

# where the overflow lies: the column, a channel, a margin or over a partition, and the nets through it
proc report_overflow {markers file} {
  set block [ord::get_db_block]
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend areas [list "over [$inst getName]" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  set column [lindex [lsort -real [lmap area $areas {lindex $area 1}]] 0]
  set by_area [dict create]
  set by_net [dict create]
  if {![file exists $markers]} {
    set sink [open $file w]
    puts $sink "overflow 0 (no congestion report from the router)"
    close $sink
    return
  }
  set source [open $markers]
  foreach line [split [read $source] "\n"] {
    if {[regexp {violation type: (\w+)} $line -> direction]} {
      continue
    }
    if {[regexp {srcs: (.*)} $line -> sources]} {
      continue
    }
    if {[regexp {overflow:(\d+)} $line -> amount]} {
      continue
    }
    if {![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
      continue
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {$x < $column} {
      set where "west column"
    } else {
      set where "channel or margin"
      foreach area $areas {
        lassign $area name left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set where $name
        }
      }
    }
    dict incr by_area "$where, [string tolower $direction]" $amount
    foreach name $sources {
      regsub {^net:} $name {} name
      regsub -all {\[\d+\]} $name {[*]} name
      regsub {^net\d+$} $name {(repair buffer nets)} name
      dict incr by_net $name $amount
    }
  }
  close $source
  set sink [open $file w]
  puts $sink "overflow [overflow_count $markers]"
  dict for {where amount} $by_area {
    puts $sink [format "  %-45s %6d" $where $amount]
  }
  puts $sink "nets through the overflow"
  set pairs [lmap {name amount} $by_net {list $name $amount}]
  foreach pair [lrange [lsort -integer -decreasing -index 1 $pairs] 0 39] {
    puts $sink [format "  %-45s %6d" {*}$pair]
  }
  close $sink
  puts [exec cat $file]
}

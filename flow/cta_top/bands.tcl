# Each broadcast station's grant logic beside its slice.
#
# A station chooses the pipeline whose head cell a hungry port of its slice wants, from the slice's
# ct_hungry pins (on the slice's west edge), and that choice selects each of the 545 landing bits into
# the station's output register. Global placement had put that logic where the input stations' head
# requests and the 545 selects pull it: u_broadcast3's at y 249 um, 190 um up the column from u_slice3's
# pins at y 56 um, so that the hungry bit crossed the column to the logic and its choice came back down
# (placement of run cta_top_22: 82 ps of estimated wire before the first gate; the routed top of run
# cta_top_21 missed setup by 125.7 ps at SS on this path, with three wires of 120 to 150 ps).
#
# The station's own cone is what lies between its registers' data pins (the clock gate's enable) and the
# registers, ports and partition pins that feed them, less what another station's cone also holds (the
# input stations' head multiplexers). Of that cone, the cells that feed nearly all of the station's
# registers are its grant logic (about 90 cells of 11 um2 a station); the rest are the bit selects. The
# grant logic, and the station's registers that are not landing bits, are set down in a box against the
# slice's west edge at its station pins and held there while global placement arranges the rest, so that
# the selects, the landing registers and the trees of the choice are placed around them.

# a station's registers and its own combinational cone, with the number of its registers each cell feeds
proc station_cone {block n reach_name} {
  upvar $reach_name reach
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "u_broadcast$n.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "bands: no registers of u_broadcast$n"
  }
  foreach register $registers {
    # a flop's data pin, the clock gate's enable
    set data [$register findITerm D]
    if {$data eq "NULL"} {
      set data [$register findITerm ENA]
    }
    if {$data eq "NULL"} {
      error "bands: [$register getName] has neither a data pin nor an enable"
    }
    array unset seen
    set todo [list $data]
    while {[llength $todo]} {
      set iterm [lindex $todo end]
      set todo [lrange $todo 0 end-1]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        set name [$driver getName]
        if {[info exists seen($name)]} continue
        set seen($name) 1
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        if {![info exists reach($name)]} {
          set reach($name) 0
        }
        incr reach($name)
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend todo $input
          }
        }
      }
    }
  }
  return $registers
}

proc station_bands {block} {
  global station_fanout station_box_width station_density
  set die [$block getDieArea]
  set column_right [$die xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set column_right [expr {min($column_right, [[$inst getBBox] xMin])}]
    }
  }
  set core [$block getCoreArea]

  array set owner {}
  array set fed {}
  for {set n 0} {$n < 4} {incr n} {
    array unset reach
    set registers($n) [station_cone $block $n reach]
    foreach name [array names reach] {
      if {[info exists owner($name)] && $owner($name) != $n} {
        set owner($name) -1
      } else {
        set owner($name) $n
        set fed($name) $reach($name)
      }
    }
  }

  set ::station_boxes {}
  set placed 0
  for {set n 0} {$n < 4} {incr n} {
    set slice [$block findInst u_slice$n]
    # the members and their area
    set members {}
    foreach register $registers($n) {
      if {![regexp {\.ct_(data|sb)\\?\[} [$register getName]]} {
        lappend members $register
      }
    }
    foreach name [array names owner] {
      if {$owner($name) == $n && $fed($name) >= $station_fanout} {
        set inst [$block findInst $name]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          lappend members $inst
        }
      }
    }
    set area 0.0
    foreach inst $members {
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    # the box stands against the slice's west edge, centred on its station pins, at the density given
    set low [$die yMax]
    set high 0
    foreach iterm [$slice getITerms] {
      if {[regexp {^ct_(hungry\[\d+\]|ready)$} [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
      }
    }
    if {$high == 0} {
      error "bands: no station pins on u_slice$n"
    }
    set width [ord::microns_to_dbu $station_box_width]
    set height [ord::microns_to_dbu [expr {$area / $station_density / $station_box_width}]]
    set height [expr {max($height, $high - $low)}]
    set centre [expr {($low + $high) / 2}]
    set bottom [expr {max([$core yMin], $centre - $height / 2)}]
    set top [expr {min([$core yMax], $bottom + $height)}]
    set x_low [expr {$column_right - $width}]
    set x_high $column_right
    lappend ::station_boxes [list $n $members $x_low $bottom $x_high $top]
    puts [format "bands: u_broadcast%d's grant logic, %d cells (%.1f um2), for x %.2f to %.2f, y %.2f to %.2f um" $n \
      [llength $members] $area [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $x_high] \
      [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
    incr placed [llength $members]
  }
  return $placed
}

# Before global placement, each station's grant logic is set down in its box in rows, and held there
# while the placer arranges the rest around it; it is then freed for the legaliser and the repairs.
proc seed_stations {block} {
  set row [ord::microns_to_dbu 0.54]
  set step [ord::microns_to_dbu 1.0]
  set held {}
  foreach entry $::station_boxes {
    lassign $entry n members x_low y_low x_high y_high
    set x $x_low
    set y $y_low
    foreach inst $members {
      if {$x + $step > $x_high} {
        set x $x_low
        set y [expr {$y + $row}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      set x [expr {$x + $step}]
    }
  }
  return $held
}

proc free_stations {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# a cell that feeds this many of a station's registers counts as its grant logic, not a bit select
set station_fanout 512
# the grant logic's box: its width against the slice's west edge, and the share of it that cells fill
set station_box_width 12.0
set station_density 0.4

# Every cell between a north pin of u_slice1 to u_slice3 and the slice's own pin (port buffer, hold
# buffers, repeaters) stands in line with the slice's pin, in the north margin or the channel on its way
# nearest to where repair put it, and the cell at the pin in the channel above the slice. The wire then
# comes down on M7 in one straight run. Repair puts hold buffers at their driver, on the north edge, and
# legalisation moved them into the column's corner and the east margin, so that the returns ran sideways
# over u_slice0 and overflowed there.
proc slice_path {net slice input} {
  set cells {}
  while {1} {
    set next NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {$input == [$iterm isOutputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      if {$inst eq $slice} {
        return [list $iterm $cells]
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend cells $inst
        set next [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
    if {$next eq "NULL" || ($input && $loads != 1)} {
      return [list NULL {}]
    }
    set net $next
  }
}

proc align_slice_returns {block} {
  set strips [lmap name {u_slice0 u_slice1 u_elig u_slice2 u_slice3} {$block findInst $name}]
  set aligned 0
  foreach n {1 2 3} {
    set slice [$block findInst u_slice$n]
    # the north margin and the channels that the wires cross on their way down, ending above the slice
    set bands {}
    foreach strip $strips {
      lappend bands [expr {[[$strip getBBox] yMax] + [ord::microns_to_dbu 1.0]}]
      if {$strip eq $slice} break
    }
    foreach bterm [$block getBTerms] {
      if {![regexp "^bf${n}_(rd|req)_" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      set input [expr {[$bterm getIoType] eq "INPUT"}]
      lassign [slice_path [$bterm getNet] $slice $input] pin cells
      if {$pin eq "NULL"} continue
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set last [lindex $cells end]
      foreach inst $cells {
        if {[$inst isDoNotTouch]} continue
        set y [lindex [$inst getLocation] 1]
        set band [lindex $bands end]
        if {$inst ne $last} {
          foreach candidate $bands {
            if {abs($candidate - $y) < abs($band - $y)} {
              set band $candidate
            }
          }
        }
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $band
        $inst setPlacementStatus PLACED
        incr aligned
      }
    }
  }
  puts "returns: $aligned cells in line with their slice pins"
}

# The resizer cannot put a buffer in front of a cell held against repair (RSZ-3006 and RSZ-3009 on the
# buffer returns' port buffers and repeaters), and the hold repair of run cta_top_21's tree step stopped on
# the first such net. While a repair runs, the nets into held cells are held too; their drivers were sized
# for them.
proc hold_nets_into_held_cells {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  puts "repair: [llength $held] nets into held cells held"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

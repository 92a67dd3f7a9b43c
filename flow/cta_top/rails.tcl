# Every M2 rail of the top's rows must reach the straps through a via stack at least every two strap
# pitches along its length, ends included; a rail that the partitions' halo leaves without them feeds its
# cells along the rail from far away (sign-off run 2 of the top, on run cta_top_19: the first row above
# u_slice3 had vias only in the west column, and dropped 215 mV, 30.6%, at the east end of its channel).
proc rails_without_vias {block {max_gap_um 11.0}} {
  set max_gap [ord::microns_to_dbu $max_gap_um]
  set lost {}
  foreach net_name {VDD VSS} {
    set rails {}
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[string match -nocase "via23*" [$via getName]]} {
            lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail x0 y0 x1 y1
      set centres {}
      foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx1 >= $x0 && $cx0 <= $x1 && $cy1 >= $y0 && $cy0 <= $y1} {
          lappend centres [expr {($cx0 + $cx1) / 2}]
        }
      }
      set last $x0
      set worst 0
      set worst_at $x0
      foreach centre [concat [lsort -integer $centres] [list $x1]] {
        if {$centre - $last > $worst} {
          set worst [expr {$centre - $last}]
          set worst_at $last
        }
        set last $centre
      }
      if {$worst > $max_gap} {
        lappend lost [format "%s rail at y %.3f um: %.1f um without a via from x %.1f um" $net_name \
          [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]] [ord::dbu_to_microns $worst] [ord::dbu_to_microns $worst_at]]
      }
    }
  }
  return $lost
}

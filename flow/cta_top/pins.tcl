set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set pin_depth 0.24

# track centres of a layer inside lo..hi, every step-th track, clear of the supply straps
proc free_tracks {layer_name lo hi step} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set half_width [expr {[microns [$layer getWidth]] / 2}]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lappend straps [list [microns [$box yMin]] [microns [$box yMax]]]
        } else {
          lappend straps [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  set found {}
  set count 0
  foreach track $tracks {
    set centre [microns $track]
    if {$centre < $lo || $centre > $hi} continue
    if {$count % $step == 0} {
      set clear 1
      foreach strap $straps {
        # a strap is wider than 0.033 um, so a wire beside it keeps 0.072 um (the layer's spacing table);
        # at 0.05 um, 34 port wires at the north and east edges broke it (sign-off run 4)
        if {$centre + $half_width + 0.08 > [lindex $strap 0] && $centre - $half_width - 0.08 < [lindex $strap 1]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend found [list $centre $layer_name]
      }
    }
    incr count
  }
  return $found
}

proc layer_width {layer_name} {
  return [microns [[$::tech findLayer $layer_name] getWidth]]
}

proc place_on_edge {edge name slot} {
  lassign $slot position layer
  set width [layer_width $layer]
  switch $edge {
    west {
      place_pin -pin_name $name -layer $layer -location [list [expr {$::pin_depth / 2}] $position] \
        -pin_size [list $::pin_depth $width]
    }
    east {
      place_pin -pin_name $name -layer $layer -location [list [expr {$::die_right - $::pin_depth / 2}] $position] \
        -pin_size [list $::pin_depth $width]
    }
    north {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_top - $::pin_depth / 2}]] \
        -pin_size [list $width $::pin_depth]
    }
    south {
      place_pin -pin_name $name -layer $layer -location [list $position [expr {$::pin_depth / 2}]] \
        -pin_size [list $width $::pin_depth]
    }
  }
}

# spread names evenly over the slots, keeping their order
proc spread {edge names slots} {
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins for [llength $slots] slots on the $edge edge"
  }
  set stride [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    place_on_edge $edge [lindex $names $i] [lindex $slots [expr {int(($i + 0.5) * $stride)}]]
  }
}

proc bus {name width} {
  set bits {}
  for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# slots on both layers of an edge, every other track, merged by position
proc edge_slots {layers lo hi} {
  set slots {}
  foreach layer $layers {
    lappend slots {*}[free_tracks $layer $lo $hi 2]
  }
  return [lsort -real -decreasing -index 0 $slots]
}

proc partition_pin_centre {port_name instance} {
  set net [[$::block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq $instance} {
      set box [$iterm getBBox]
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return {}
}

proc instance_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# west edge: ingress
# Bit b of the four pipelines' cells stand side by side, so each bit's FIFO slots, head multiplexers and
# the four stations' selects for it are placed together, and only each slice's selected 545 bits run
# along the column. The descriptor and decision pins sit in the middle, at u_elig's height, and so do the
# cells' valid and credit: a valid enables the slot gates of every band of the column, and from the top
# corner it missed setup by 62.7 ps at the bottom band's gate (run cta_top_22).
set middle_pins {}
for {set n 0} {$n < 4} {incr n} {
  lappend middle_pins ig${n}_cell_valid ig${n}_cell_credit
}
for {set n 0} {$n < 4} {incr n} {
  lappend middle_pins ig${n}_desc_valid {*}[bus ig${n}_desc 64] ig${n}_dec_valid {*}[bus ig${n}_dec 16]
}
set cell_bits [list {*}[bus cell_sb 32] {*}[bus cell_data 512]]
set west_pins {}
set middle [expr {[llength $cell_bits] / 2}]
for {set bit 0} {$bit < [llength $cell_bits]} {incr bit} {
  if {$bit == $middle} {
    lappend west_pins {*}$middle_pins
  }
  for {set n 0} {$n < 4} {incr n} {
    lappend west_pins ig${n}_[lindex $cell_bits $bit]
  }
}
spread west $west_pins [edge_slots {M4 M6} 0.5 [expr {$die_top - 0.5}]]

# east edge: egress
# A slice's egress pins stand on its north edge above their SRAMs, and each bit's wire leaves its pin on a
# short jog to a row of its own and runs east on it. The ports are spread over the height of the slice and
# of the channel above it, so that the wires use the horizontal tracks of the whole strip instead of
# crowding its north edge. The global router halves M6 over the partitions, whose M5 is obstructed, so a
# strip holds about 440 wires east, and a channel about 220 on M4 and M6. Over u_slice0, M7 already
# carries the 1,635 buffer returns of the slices below, so its ports stand in the north margin, where a
# wire leaves its pin upward on M5; with 72% there (run cta_top_19) the rest turned down on M7 at the
# slice's north edge, where the detailed route left most of its markers.
set margin_share 1.0
set channel_share 0.35
set strip_order {u_slice0 u_slice1 u_elig u_slice2 u_slice3}

# count names out of slots, evenly by position
proc pick_evenly {slots count} {
  if {$count > [llength $slots]} {
    error "$count egress ports for [llength $slots] east slots"
  }
  set picked {}
  set stride [expr {double([llength $slots]) / max($count, 1)}]
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $slots [expr {int(($i + 0.5) * $stride)}]]
  }
  return $picked
}

for {set n 0} {$n < 4} {incr n} {
  lassign [instance_box u_slice$n] - slice_bottom - slice_top
  set index [lsearch $strip_order u_slice$n]
  if {$index == 0} {
    set above_top [expr {$die_top - 0.5}]
  } else {
    set above_top [lindex [instance_box [lindex $strip_order [expr {$index - 1}]]] 1]
  }
  set above [lsort -real -decreasing -index 0 [concat \
    [free_tracks M4 [expr {$slice_top + 0.3}] [expr {$above_top - 0.3}] 1] \
    [free_tracks M6 [expr {$slice_top + 0.3}] [expr {$above_top - 0.3}] 1]]]
  set over [lsort -real -decreasing -index 0 [free_tracks M6 [expr {$slice_bottom + 0.5}] [expr {$slice_top - 0.3}] 1]]

  set names [list eg${n}_cell_valid eg${n}_credit {*}[bus eg${n}_cell_sb 32] {*}[bus eg${n}_cell_data 512]]
  set count [llength $names]
  set share [expr {$index == 0 ? $margin_share : $channel_share}]
  set above_count [expr {min([llength $above], int(round($count * $share)))}]
  set slots [concat [pick_evenly $above $above_count] [pick_evenly $over [expr {$count - $above_count}]]]

  set wanted {}
  foreach name $names {
    set box [[[$block findInst u_slice$n] findITerm [regsub {^eg\d_(cell_)?} $name eg_]] getBBox]
    lappend wanted [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $name]
  }
  set wanted [lsort -real -index 0 $wanted]
  set stride [interleave_stride $count]
  for {set i 0} {$i < $count} {incr i} {
    place_on_edge east [lindex $wanted $i 1] [lindex $slots [expr {($i * $stride) % $count}]]
  }
  puts [format "pins: egress of u_slice%d, %d above its north edge, %d over it down to %.2f um" $n $above_count \
    [expr {$count - $above_count}] [expr {$slice_top - [lindex $slots end 0]}]]
}

# north edge: buffer state over the column, buffer requests and returns over the strips
set names [bus bf_state 64]
lassign [instance_box u_slice0] slice_left - - slice0_top
spread north $names [free_tracks M5 2.0 [expr {$slice_left - 2.0}] 2]

proc slice_bus_names {n} {
  return [list bf${n}_req_valid bf${n}_rd_valid {*}[bus bf${n}_req_addr 32] {*}[bus bf${n}_rd_sb 32] {*}[bus bf${n}_rd_data 512]]
}

proc target_x {name n} {
  set centre [partition_pin_centre $name u_slice$n]
  if {$centre eq ""} {
    # constant address bits come from tie cells near the request pins
    set centre [partition_pin_centre bf${n}_req_valid u_slice$n]
  }
  return [lindex $centre 0]
}

# each pin on the free track nearest its slice pin, in order of position
proc assign_north {wanted tracks} {
  set wanted [lsort -real -index 0 $wanted]
  set next 0
  set remaining [llength $wanted]
  foreach pair $wanted {
    lassign $pair x name
    while {[llength $tracks] - $next > $remaining && [lindex $tracks $next 0] < $x - 0.01} {
      incr next
    }
    if {$next >= [llength $tracks]} {
      error "no track left on the north edge for $name"
    }
    place_on_edge north $name [lindex $tracks $next]
    incr next
    incr remaining -1
  }
}

set wanted {}
# u_slice0's pins face the north edge on M5, straight above its own.
foreach name [slice_bus_names 0] {
  lappend wanted [list [target_x $name 0] $name]
}
assign_north $wanted [free_tracks M5 [expr {$slice_left + 1.0}] [expr {$die_right - 1.0}] 1]

# The other slices' buses come down over the strips on M7.
set wanted {}
for {set n 1} {$n < 4} {incr n} {
  foreach name [slice_bus_names $n] {
    lappend wanted [list [target_x $name $n] $name]
  }
}
assign_north $wanted [free_tracks M7 [expr {$slice_left + 1.0}] [expr {$die_right - 1.0}] 1]

# south edge: clock in the middle, AHB-Lite, reset and scan under the column
set middle [expr {$die_right / 2}]
set clock_track [lindex [lsort -real -index 0 [lmap slot [free_tracks M7 [expr {$middle - 2}] [expr {$middle + 2}] 1] {
  list [expr {abs([lindex $slot 0] - $middle)}] {*}$slot
}]] 0]
place_on_edge south clk [lrange $clock_track 1 2]

set names [list hclk hresetn hsel {*}[bus haddr 32] {*}[bus htrans 2] hwrite {*}[bus hsize 3] {*}[bus hburst 3] \
  {*}[bus hprot 4] {*}[bus hwdata 32] hready {*}[bus hrdata 32] hreadyout hresp rst_n scan_en \
  {*}[bus scan_in 25] {*}[bus scan_out 25]]
spread south $names [lsort -real -index 0 [free_tracks M5 2.0 [expr {$slice_left - 2.0}] 2]]

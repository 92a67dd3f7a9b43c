proc instance_areas {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um $block [$master getWidth]] * [to_um $block [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# full strip width; the height holds cells and macros at the target utilization
proc size_core {block} {
  global target_utilization core_width core_margin_x core_margin_y min_logic_height sram_master
  lassign [instance_areas $block] cells macros
  set row 0.27
  set sram [[ord::get_db] findMaster $sram_master]
  set sram_height [to_um $block [$sram getHeight]]
  set needed [expr {($cells + $macros) / $target_utilization / $core_width}]
  set height [expr {ceil(max($needed, $sram_height + $min_logic_height) / $row) * $row}]
  # the outline is fixed at the RTL freeze: a level that names its frozen core height keeps it when a
  # later RTL change moves the synthesized area by a fraction of a row
  global frozen_core_height
  if {[info exists frozen_core_height]} {
    puts [format "outline: core height %.2f um from the synthesized area, %.2f um as frozen" $height $frozen_core_height]
    set height $frozen_core_height
  }
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$height + 2 * $core_margin_y}]
  puts [format "outline: cells %.1f um2, macros %.1f um2, %.0f%% of a %.3f um wide core needs %.2f um, core %.3f x %.2f, die %.3f x %.2f" \
    $cells $macros [expr {100 * $target_utilization}] $core_width $needed $core_width $height $die_width $die_height]
  puts [format "outline: utilization %.1f%%" [expr {100 * ($cells + $macros) / ($core_width * $height)}]]
  initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $height}]]
  global platform
  source $platform/openRoad/make_tracks.tcl
}

# one row along the south core edge, unrotated, each SRAM at the east end of its share of the span so
# that its pins face a channel on its west side; x on the site grid, or the rows cut round it lose their endcaps
proc place_sram_row {block srams span_lo span_hi} {
  set core [$block getCoreArea]
  set y [$core yMin]
  set core_west [to_um $block [$core xMin]]
  set site 0.054
  set count [llength $srams]
  set pitch [expr {($span_hi - $span_lo) / double($count)}]
  set index 1
  set shares {}
  foreach inst $srams {
    set width [to_um $block [[$inst getMaster] getWidth]]
    set east [expr {$span_lo + $index * $pitch}]
    set x [expr {$core_west + floor(($east - $width - $core_west) / $site + 1e-6) * $site}]
    $inst setOrient R0
    $inst setLocation [um $block $x] $y
    $inst setPlacementStatus FIRM
    lappend shares [list [expr {$east - $pitch}] $east]
    puts [format "macros: %s at %.3f %.3f R0" [$inst getName] $x [to_um $block $y]]
    incr index
  }
  return $shares
}

# keep-outs: the rows are cut round each SRAM by the halo (place_taps), and a soft blockage keeps global
# placement out of a channel at its pins, so that the legalizer has room there for hold buffers
proc sram_keep_outs {block srams} {
  global sram_halo sram_pin_channel
  foreach inst $srams {
    set box [$inst getBBox]
    set west [expr {[to_um $block [$box xMin]] - $sram_halo}]
    set south [to_um $block [$box yMin]]
    set north [to_um $block [$box yMax]]
    create_blockage -region [list [expr {$west - $sram_pin_channel}] $south $west $north] -soft
  }
}

proc place_taps {} {
  global vts tap_distance sram_halo
  set tap TAPCELL_ASAP7_75t_[lindex $vts 0]
  tapcell -distance $tap_distance -tapcell_master $tap -endcap_master $tap \
    -halo_width_x $sram_halo -halo_width_y $sram_halo
}

# M5 strap windows, to keep north and south pins off them
proc strap_windows {block} {
  set windows {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        lappend windows [list [expr {[to_um $block [$box xMin]] - 0.05}] [expr {[to_um $block [$box xMax]] + 0.05}]]
      }
    }
  }
  return [lsort -unique $windows]
}

proc write_floorplan {block} {
  global build level
  lassign [instance_areas $block] cells macros
  set core [$block getCoreArea]
  set core_area [expr {[to_um $block [$core dx]] * [to_um $block [$core dy]]}]
  puts [format "floorplan: utilization with taps %.1f%%" [expr {100 * ($cells + $macros) / $core_area}]]
  file mkdir $build/abstract
  write_stage floorplan
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
}


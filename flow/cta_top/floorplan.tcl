source $::env(TOP_FLOW)/load.tcl
read_physical
read_verilog $build/1_synth.v
link_design cta_top

# outline
# The west column holds the stations and is about 55 um wide. Strip origins stay on the 48 nm grid of M4 and M5,
# so the partitions' pins land on the top's tracks.
set grid 0.048
set column 54.96
set die_height 308.0
set max_channel 10.0
# a channel keeps rows for the buffer returns' repeaters and for hold buffers
set min_channel 8.0

proc partitions {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set slices [partitions cta_slice]
set elig [partitions cta_elig]
if {[llength $slices] != 4 || [llength $elig] != 1} {
  error "expected four cta_slice and one cta_elig, found [llength $slices] and [llength $elig]"
}
# The strips may differ in width while the partitions are resized. Each stays flush with the east edge,
# and the column is measured west of the widest.
set strip_width 0.0
foreach inst [concat $slices $elig] {
  set strip_width [expr {max($strip_width, [microns [[$inst getMaster] getWidth]])}]
}

# The strips end at the east edge, where the egress ports stand over them. The margin north of u_slice0
# holds the east edge's tracks for its egress ports and rows for its buffer ports' buffers. With 3.24 um
# most of those ports sat over u_slice0, and their wires crossed the buffer returns of the slices below
# on M7, where global route overflowed most. At 16 um, u_slice0's landing data (545 wires from the west
# column) and the egress wires that end in the margin cross every cut of it on M4 and M6, about 545 at
# each, against about 530 tracks of the two layers: the detailed route of run cta_top_19 left 479 of its
# 599 markers there, at the slice's north edge where egress wires turned down on M7 to ports over the
# slice. At 28 um the two layers hold about 920 tracks, and every egress port of u_slice0 stands in it.
set north_margin 28.0
# The strips are a whole number of sites wide, and their origins stand on both the track grid and the
# 54 nm site grid (a multiple of 0.432 um), so that their east edges meet the rows' end and the die's.
set site 0.054
set origin_grid 0.432
if {abs($strip_width / $site - round($strip_width / $site)) > 1e-6} {
  error [format "the strips are %.3f um wide, not a whole number of sites" $strip_width]
}
set column [expr {ceil($column / $origin_grid - 1e-6) * $origin_grid}]
set die_width [expr {$column + $strip_width}]

set strips_height 0.0
foreach inst [concat $slices $elig] {
  set strips_height [expr {$strips_height + [microns [[$inst getMaster] getHeight]]}]
}
set channel [expr {min($max_channel, ($die_height - $north_margin - $strips_height) / 4)}]
if {$channel < $min_channel} {
  set channel $min_channel
  set die_height [expr {ceil(($strips_height + 4 * $channel + $north_margin) / 0.27) * 0.27}]
  puts [format "outline grown to a height of %.3f um" $die_height]
}

# The rows stop short of the north and south edges. In the east they end at the die's edge with the
# strips.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0.216 0.27 $die_width [expr {floor(($die_height - 0.1) / 0.27) * 0.27}]]
source $platform/openRoad/make_tracks.tcl

# partition strips
# North to south: u_slice0, u_slice1, u_elig, u_slice2, u_slice3, all R0 and flush with the east edge.
# They are stacked from the south edge, with channels of at most 10 um that share what the outline leaves.
set stack [list [lindex $slices 0] [lindex $slices 1] [lindex $elig 0] [lindex $slices 2] [lindex $slices 3]]
set y 0.0
set below ""
foreach inst [lreverse $stack] {
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set x [expr {$die_width - $width}]
  if {abs($x / $origin_grid - round($x / $origin_grid)) > 1e-6} {
    error [format "%s would stand at x %.3f um, off the %.3f um grid" [$inst getName] $x $origin_grid]
  }
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  if {$below ne ""} {
    puts [format "channel %s to %s: %.3f um" [$below getName] [$inst getName] [expr {$y - $below_top}]]
  }
  set below $inst
  set below_top [expr {$y + $height}]
  set y [expr {floor(($below_top + $channel) / $grid) * $grid}]
}
if {$below_top + $north_margin > $die_height} {
  error [format "the strips need %.3f um, more than the outline's %.3f" $below_top $die_height]
}
puts [format "die %.3f x %.3f um, north margin %.3f um" $die_width $die_height [expr {$die_height - $below_top}]]

# rows, taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

source $::env(TOP_FLOW)/pdn.tcl
source $::env(TOP_FLOW)/pins.tcl

# scan flops in place of the plain ones, before placement sizes the column
source $::env(TOP_FLOW)/scan.tcl
swap_scan_flops [ord::get_db_block]
free_top_scan_outputs [ord::get_db_block] {20 21 22 23 24}

write_db $build/2_floorplan.odb

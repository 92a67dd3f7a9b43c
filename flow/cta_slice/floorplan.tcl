source $::env(PROJECT_ROOT)/flow/common/setup.tcl
source $root/flow/common/floorplan.tcl
source $root/flow/common/pins.tcl
source $root/flow/common/power.tcl
source $root/flow/common/scan.tcl

read_db $::env(SYNTH_DIR)/1_synth.odb
set block [ord::get_db_block]

# outline from the synthesized area, then the scan flops
size_core $block
swap_scan_flops $block
free_scan_outputs $block $scan_chains

# merge buffer, west to east: the sideband's SRAM first, then bit slice i of the cell in the SRAM after it.
# The sideband's port field starts the slice's longest paths (landing register, cut-through table, cell
# lists, release request), whose other ends stand at the west edge with the notice pins; with the sideband
# at the east end, those paths crossed the slice three times (run cta_slice_backend_8, -144 ps at SS)
set srams [sram_instances $block]
if {[llength $srams] != $sram_count} {
  error "macros: [llength $srams] $sram_master found, $sram_count expected"
}
set srams [concat [lrange $srams end end] [lrange $srams 0 end-1]]
if {![string match *merge_sideband* [[lindex $srams 0] getName]]} {
  error "macros: the sideband's SRAM is not the first of the row: [[lindex $srams 0] getName]"
}
set core [$block getCoreArea]
set core_west [to_um $block [$core xMin]]
set core_east [to_um $block [$core xMax]]
set core_south [to_um $block [$core yMin]]
set core_north [to_um $block [$core yMax]]
set shares [place_sram_row $block $srams $core_west $core_east]
sram_keep_outs $block $srams

# pin channel corners kept free of cells, all but the rows' end caps: the channel's wires turn there round
# the SRAM's top corner, and global routing overflowed there with the tree's leaves and logic placed beside
# the topmost pins
set end_cap [to_um $block [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_[lindex $vts 0]] getWidth]]
# The east corners too: wires from the band above turn round them into the next pin channel, and the
# router's markers of run cta_slice_backend_8 gathered there (58 at g_merge[2]'s north-east corner, 20 at
# g_merge[4]'s, M2 to M4) beside cells standing at the corner
foreach inst $srams {
  set box [$inst getBBox]
  set west [expr {[to_um $block [$box xMin]] - $sram_halo - $end_cap}]
  set east [expr {[to_um $block [$box xMax]] + $sram_halo + $end_cap + 0.108}]
  set north [to_um $block [$box yMax]]
  create_blockage -region [list [expr {$west - $corner_width}] [expr {$north - $corner_height}] $west \
    [expr {$north + $sram_halo}]]
  if {$east + $corner_width < $core_east} {
    create_blockage -region [list $east [expr {$north - $corner_height}] [expr {$east + $corner_width}] \
      [expr {$north + $sram_halo}]]
  }
}

place_taps
build_power_grid

# M4 kept out of the strips between the SRAM's edge and its obstruction, on the east side and above the
# topmost west pin: the detailed router dropped wires there beside the supply pins' ends and left shorts.
# The keep-out starts two M4 tracks above that pin (the read clock), so that a wire on the track next to
# the pin keeps its spacing: at one track (0.048 um) the router's wire between the read and write clock
# pins of every SRAM abutted it (9 markers in run cta_slice_backend_11)
set m4 [[ord::get_db_tech] findLayer M4]
set master [[lindex $srams 0] getMaster]
foreach obstruction [$master getObstructions] {
  if {[$obstruction getTechLayer] eq $m4} {
    set west_strip [$obstruction xMin]
    set east_strip [expr {[$master getWidth] - [$obstruction xMax]}]
  }
}
set top_pin 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    set top_pin [expr {max($top_pin, [[$mterm getBBox] yMax])}]
  }
}
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m4 [expr {[$box xMax] - $east_strip}] [$box yMin] [$box xMax] [$box yMax]
  odb::dbObstruction_create $block $m4 [$box xMin] [expr {[$box yMin] + $top_pin + [um $block 0.096]}] \
    [expr {[$box xMin] + $west_strip}] [$box yMax]
}

# west: control at the south end, then the station handshake, with the clock at the middle
set die_north [to_um $block [[$block getDieArea] yMax]]
set middle [lindex [edge_tracks $block $pin_layer_side west [expr {$die_north / 2 - 0.03}] [expr {$die_north / 2 + 0.03}]] 0]
place_one_pin $block clk west $pin_layer_side $middle
set clock_window [list [list [expr {$middle - 0.3}] [expr {$middle + 0.3}]]]
set control [ports_of $block {scan_out scan_in scan_en rst_n cfg_eg_speed rel_leave_ct rel_leave_port rel_leave_valid rel_arrive_port rel_arrive_valid dn_len dn_ct dn_port dn_valid}]
set landing [ports_of $block {ct_hungry ct_ready ct_valid}]
spread_pins $block [concat $control $landing] west $pin_layer_side $core_south $core_north $clock_window

# north: each 64-bit slice of the landing bus, the returns and the egress bus above its SRAM, the
# sidebands, requests and egress control above the sideband's SRAM at the west end; the SRAM row leaves a
# band of about 22 um for horizontal wires, which the buses would fill, so the top carries them over the
# partition on M6
set straps [strap_windows $block]
for {set slice 0} {$slice < 8} {incr slice} {
  set bits {}
  for {set bit [expr {64 * $slice}]} {$bit < 64 * ($slice + 1)} {incr bit} {
    lappend bits "ct_data\[$bit\]" "bf_rd_data\[$bit\]" "eg_data\[$bit\]"
  }
  lassign [lindex $shares [expr {$slice + 1}]] lo hi
  spread_pins $block $bits north $pin_layer_end $lo $hi $straps
}
set sideband [ports_of $block {ct_sb bf_rd_sb eg_sb}]
set sideband [concat {*}[lmap ct [lrange $sideband 0 31] bf [lrange $sideband 32 63] eg [lrange $sideband 64 95] {list $ct $bf $eg}]]
lassign [lindex $shares 0] lo hi
spread_pins $block [concat $sideband [ports_of $block {bf_rd_valid bf_req_valid bf_req_port eg_valid eg_credit}]] \
  north $pin_layer_end $lo $hi $straps

require_power_grid -floorplanning
write_floorplan $block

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

# descriptor queues at the east end, pipeline 0 to 3 from west to east, each queue's logic in the pin
# channel west of its SRAM; SRAMs 28 um tall in a 36 um core leave only a thin band above them, so the
# claim logic keeps the rest of the strip to itself
set srams [sram_instances $block]
if {[llength $srams] != $sram_count} {
  error "macros: [llength $srams] $sram_master found, $sram_count expected"
}
set core [$block getCoreArea]
set core_west [to_um $block [$core xMin]]
set core_east [to_um $block [$core xMax]]
set core_south [to_um $block [$core yMin]]
set core_north [to_um $block [$core yMax]]
place_sram_row $block $srams [expr {$core_east - $sram_count * $queue_share}] $core_east
sram_keep_outs $block $srams

place_taps
build_power_grid

# the queues west of the last SRAM reach the claim logic through a band above the SRAMs west of them,
# so global placement keeps that band free of cells for their wires; a hard blockage would fail the taps
# standing in it. The band is as tall as the wires need (sram_band_height), and the rest of the strip
# above the SRAMs takes cells
set band_west [expr {[to_um $block [[[lindex $srams 0] getBBox] xMin]] - $sram_halo}]
set band_east [expr {[to_um $block [[[lindex $srams end-1] getBBox] xMax]] + $sram_halo}]
set band_south [expr {[to_um $block [[[lindex $srams 0] getBBox] yMax]] + $sram_halo}]
set band_north [expr {min($core_north, $band_south + $sram_band_height)}]
create_blockage -region [list $band_west $band_south $band_east $band_north] -soft

# west: configuration and buffer state at the south end, each pipeline's descriptor and decision
# together above the clock, pipeline 0 at the north as at the top's ingress edge
set die_north [to_um $block [[$block getDieArea] yMax]]
set middle [lindex [edge_tracks $block $pin_layer_side west [expr {$die_north / 2 - 0.03}] [expr {$die_north / 2 + 0.03}]] 0]
place_one_pin $block clk west $pin_layer_side $middle
set clock_window [list [list [expr {$middle - 0.3}] [expr {$middle + 0.3}]]]
set west [ports_of $block {scan_out scan_in scan_en rst_n cfg_ct_enable cfg_threshold cfg_ig_speed cfg_eg_speed bst_occupancy bst_queued}]
for {set pipeline 3} {$pipeline >= 0} {incr pipeline -1} {
  foreach bus {dec_data dec_valid desc_len desc_iport desc_port desc_valid} {
    lappend west {*}[lreverse [quarter_bits $block $bus $pipeline]]
  }
}
spread_pins $block $west west $pin_layer_side $core_south $core_north $clock_window

# notices: slices 0 and 1 stand north of this partition and slices 2 and 3 south, and their notice pins
# are on their west edges, so each pair's lanes leave from the west end of the edge that faces it
set straps [strap_windows $block]
set notice_span [expr {$core_west + 40}]
foreach {side slices} {north {0 1} south {2 3}} {
  set ports {}
  foreach slice $slices {
    foreach bus {dn_valid dn_port dn_ct dn_len} {
      lappend ports {*}[quarter_bits $block $bus $slice]
    }
    foreach bus {rel_arrive_valid rel_arrive_port rel_leave_valid rel_leave_port rel_leave_ct} {
      lappend ports {*}[quarter_bits $block $bus $slice]
    }
  }
  spread_pins $block $ports $side $pin_layer_end $core_west $notice_span $straps
}

require_power_grid -floorplanning
write_floorplan $block

# synthesis flavours, the first for flops and clock buffers
set vts {L R SL}
set sram_master fakeregfile_64x64
set sram_count 4

# outline: at 56% (41.85 um tall) the claim logic, whose cells are half the size of the slice's on
# average, filled the strip west of the SRAMs to two thirds and its detailed route stopped at M2 pin
# access (run cta_elig_backend_6). 50% gave the fewest markers; 42% gave more wire and more markers
# (run cta_elig_backend_8)
set target_utilization 0.50
set utilization_tolerance 0.06
# strips 193 um wide bring the die near 1.3:1 at 56% utilization
set core_width 190.836
set core_margin_x 1.08
set core_margin_y 2.16
set min_logic_height 5.4

# macros and keep-outs
set sram_halo 1.08
set sram_pin_channel 3.24
# the band above the SRAMs that carries the queues' wires west: 6.48 um hold about 290 tracks on M2 and
# M4, for the three queues' 16-bit descriptors and controls; the full strip above the SRAMs (17.6 um at a
# 45.63 um core) left the placer 78% of the free area to fill (run cta_elig_backend_18)
set sram_band_height 6.48
set queue_share 17.28

# pins
set pin_layer_side M4
set pin_layer_end M5
set pins_west {desc_* dec_* cfg_* bst_* clk rst_n scan_*}
set pins_east {}
set pins_north {{dn_* 0 1} {rel_* 0 1}}
set pins_south {{dn_* 2 3} {rel_* 2 3}}
# a buffer at every input but the clock and scan enable, as in the slice: sign-off run 1 of this
# partition found desc_valid[0] to [2] driving logic straight
set buffer_inputs 1
set unbuffered_inputs {clk scan_en}

# grid
set strap_pitch 5.4
set tap_distance 25

# routing and placement
set max_routing_layer M5
set min_routing_layer M2
# spread evenly, one free site on the right of each cell for M1 and M2 pin access, and the placer
# inflating cells where its congestion estimate is high
set place_density 0.56
set dpl_padding 1
set place_routability 1
set route_adjustment 0.15
# the strip's traffic runs east to west on M2 and M4 alone, and M2 also serves pin access; at 0.15 the
# global routes loaded M2 to 53% and M5 to 8%. M2 at 0.5 did not route without overflow.
set route_adjustments {M2 0.3 M3 0.2}
# repair at global route to a slew margin of 25%, as in the slice: sign-off run 1 read 62 pins over
# 0.32 ns at SS on the extracted layout (worst 0.392 ns)
set repair_slew_margin 25
set scan_chains 4

Partition port budgets
======================

Each partition is closed on its own against delays at its ports. A delay is the time spent outside the
partition, counted from the mean clock arrival at the partition's registers (``at_mean_arrival``), so
the partition keeps the period of 1066.666 ps less the delay and less the setup uncertainty of 32 ps.
Every input is driven by BUFx4_ASAP7_75t_R. A slice's buffer-request outputs drive 40 fF, since the top
carries them up to 190 um over the strips without repeaters. Its egress outputs keep the same 40 fF,
although the top now places each egress port's buffer in the channel just above the slice pin. The station
handshake (``ct_ready``, ``ct_hungry``) drives 20 fF for the select that fans it out. Every other output
drives 5 fF.

Every ``-min`` delay is 0, so hold is closed inside the partition against data that changes at the mean
clock arrival. The exceptions are the configuration, buffer-state and reset inputs, which the top drives
straight from its own registers, and a slice's landing data (``ct_data``, ``ct_sb``), which leave the
broadcast station's FIFO registers through its select. They change no earlier than 20 ps after the mean
arrival, a register's clock-to-output at FF less the derate, and hold at those pins is closed against that.

Derivation
----------

A port that is registered on both sides of the boundary keeps 300 ps inside its partition for clock to
output or for input to setup, including the uncertainty. Its delay is therefore 766.666 ps. Between two
partitions the top's wiring then has 766.666 - 268 = 498.7 ps, which covers a route of about 200 um
on M6 and M7 with repeaters at the slow corner.

A port that joins a top-level port takes the top's budget of that interface and adds an allowance for
the top's own wiring between the partition's edge and the die's edge. Buffer requests and returns of
u_slice1 to u_slice3 cross the strips above on M7 to the north edge, about 190 um, so they get 200 ps.
The egress bus leaves each slice at its north edge, every 64-bit slice above its SRAM, and runs on M6
over the slice to the east edge, up to 190 um, so it gets the same 200 ps. Decisions cross the 55 um
west column and get 100 ps.

The cut-through cell into the slice is the one port without a register at the top's side. The broadcast
station drives it from its cell FIFO registers through a grant-controlled 4:1 select of each of the 545
bits. The data enter the slice from the north, each 64-bit slice above its SRAM, and the landing register
stands under the pins, so the slice keeps 247.7 ps as for the buffer returns. The top's side gets 787 ps
for clock to output, the grant's fan-out to the select gates, the select and the route on M6 over the
slice. ``ct_valid`` enables the landing register's clock gate at the west edge and keeps 640 ps.

Budgets
-------

``cta_slice``

===========================================  ===  =========  ==========  =====================================
Ports                                        Dir  Delay, ps  Inside, ps  Reason
===========================================  ===  =========  ==========  =====================================
``ct_valid``                                 in   640        394.7       station select, no top register
``ct_data`` ``ct_sb``                        in   787        247.7       station select, route over the slice
``ct_ready`` ``ct_hungry``                   out  766.666    268.0       registered, to the station's grant
``dn_*``                                     in   766.666    268.0       cta_elig decision register
``rel_*``                                    out  766.666    268.0       registered, to cta_elig
``eg_valid`` ``eg_data`` ``eg_sb``           out  680        354.7       top egress 480 + 200 over the slice
``eg_credit``                                in   680        354.7       top egress 480 + 200 over the slice
``bf_req_valid`` ``bf_req_port``             out  787        247.7       top buffer 587 + 200 over the strips
``bf_rd_valid`` ``bf_rd_data`` ``bf_rd_sb``  in   787        247.7       top buffer 587 + 200 over the strips
``cfg_eg_speed`` ``rst_n``                   in   766.666    268.0       top register file and reset register
``scan_en`` ``scan_in``                      in   766.666    268.0       registered at the top
``scan_out``                                 out  766.666    268.0       registered at the top
===========================================  ===  =========  ==========  =====================================

``cta_elig``

=============================================  ===  =========  ==========  ====================================
Ports                                          Dir  Delay, ps  Inside, ps  Reason
=============================================  ===  =========  ==========  ====================================
``desc_*``                                     in   766.666    268.0       input station register at E1
``dec_valid`` ``dec_data``                     out  580        454.7       top decision 480 + 100 of wiring
``dn_*``                                       out  766.666    268.0       registered, to the slices
``rel_*``                                      in   766.666    268.0       slice notice registers
``bst_*``                                      in   766.666    268.0       buffer state registered at the top
``cfg_*`` ``rst_n``                            in   766.666    268.0       top register file and reset register
``scan_en`` ``scan_in``                        in   766.666    268.0       registered at the top
``scan_out``                                   out  766.666    268.0       registered at the top
=============================================  ===  =========  ==========  ====================================

Scan shift
----------

In the shift mode the clock runs at 10 ns with ``scan_en`` held at 1. Every port of both partitions gets
2500 ps, the top's shift budget of 2000 ps and 500 ps of its own wiring. The minimum delays of a slice's
landing data, configuration and reset inputs stay at 20 ps, since the same registers drive them in both
modes.

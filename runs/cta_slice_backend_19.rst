Slice: the RTL of 4a3a707, setup repair after the second global route
=====================================================================

Run 19 builds the slice from the RTL of commit ``4a3a707`` (the in-step rule with overdue requests, no
fetch behind the port's own leaving cut-through packet, the one-cell lead below 100 Gb/s only directly
behind the previous packet) in run 18's outline (core 61.83 um), on 8 threads, in a build folder of its
own beside run 18's: ``make FLOW_BUILD=build/flow19 BACKEND_BUILD=build/flow19 BACKEND_THREADS=8
PARTITION_THREADS=8 cta_slice cta_slice-global-route``, then ``REPAIR_ROUNDS=0 cta_slice-backend
cta_slice-picture``.

==================================  ==========================================================
Stage                               Run 19 (run 18)
==================================  ==========================================================
synthesis                           28,693 cells, 3,961.4 um2 (28,227)
floorplan                           55.0% over the core (54.5%)
placement                           setup +4.4 ps SS, hold -0.3 ps FF after repair
tree, after repair                  setup -7.0 ps SS, hold +4.5 ps FF (-5.1, -0.9)
global route, after repair          setup -77.6 ps SS with the flow of ``4a3a707``; with the
                                    rounds of commit ``1fae4d3``: -15.9 after the first, -9.6
                                    ps after the second (TNS -20.4 ps), hold -7.3 ps FF, no
                                    overflow (-36.6, -7.7); 833 s
detailed route, markers by pass     16,618 / 3,976 / 3,317 / 433 / 168 / 120 / 115 / 86 / 86 /
                                    44 / 35 / 35 / 16 / 16 / 15 / 15 / 11, seventeen passes in
                                    9,294 s on 8 threads, beside the CI dry run for 40 minutes
                                    (run 18: ... 9 in 7,717 s on 6)
ECO                                 routed database -51.7 ps SS (TNS -1,891.2), hold -6.4 ps
                                    FF; 710 flavour swaps to +8.1 ps SS; 33 buffers one
                                    flavour slower for hold (-0.7 ps FF); two slew drivers made
                                    stronger, no net split (commit ``9028a57``), 2 pins over
                                    their slew limit left (one driver has no stronger size);
                                    106 delay cells in front of 106 hold endpoints under the
                                    10 ps margin
==================================  ==========================================================

At the flow of ``4a3a707`` the worst path ran from ``u_cell_lists.refill_address[0]`` through two
buffers whose wires took 196 and 102 ps to ``refill_address[3]`` (-77.6 ps): the repair had met setup on
the first routes (+0.3 ps), and detailed placement and the second route moved its buffers' wires. The
rounds of setup repair on the second routes (``flow/common/global_route.tcl``) recover it.

The ECO's route of the 108 new or resized cells (214 nets) stopped in its first attempt on a pin without
access point (the scan enable of ``return_data[438]``); the second attempt, with the 30 nets on and around
that cell unrouted too, routed in eight passes (1,247 / 295 / 209 / 23 / 14 / 13 / 13 / 10) to 10 markers
against the detailed route's 11, so the delay cells stay. The stage took about 80 minutes; no repair round
follows (``flow/backend.mk``).

==================================  ==========================================================
final, func                         setup +8.5 ps SS, hold +8.1 ps FF (flow's own extraction)
final, shift                        hold +9.2 ps FF
router markers                      10
hold buffers                        5.88% of cell area on the final database (3,022 cells,
                                    303.70 of 5,168.48 um2; ``scripts/hold_buffer_share.py``)
==================================  ==========================================================

``doc/images/cta_slice_backend_19.png`` is the final layout, drawn by ``flow/common/picture.py`` from its
GDS. Sign-off run 11 on this layout is recorded in ``runs/cta_slice_signoff_11.txt``.

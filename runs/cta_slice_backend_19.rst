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
==================================  ==========================================================

At the flow of ``4a3a707`` the worst path ran from ``u_cell_lists.refill_address[0]`` through two
buffers whose wires took 196 and 102 ps to ``refill_address[3]`` (-77.6 ps): the repair had met setup on
the first routes (+0.3 ps), and detailed placement and the second route moved its buffers' wires. The
rounds of setup repair on the second routes (``flow/common/global_route.tcl``) recover it.

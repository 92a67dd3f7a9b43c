Slice: the repaired RTL in a taller core
========================================

Run 18 builds the slice from the RTL of commit ``1eca91e`` with the core 14 rows taller than the freeze's,
61.83 um (die 192.996 x 66.15 um; commit ``9da7210``), with ``make BACKEND_THREADS=6 PARTITION_THREADS=6
cta_slice cta_slice-global-route`` and then ``cta_slice-backend cta_slice-picture``, 6 threads, beside
``cta_elig``'s run 19 on 9 threads.

==================================  ==========================================================
Stage                               Run 18 (run 17, the freeze's outline)
==================================  ==========================================================
floorplan                           54.5% over the core (57.0%)
placement                           the placer reads 77.8% of the free area, target 0.78
                                    (86.3%, 0.87); setup -11.8 ps SS, hold -0.3 ps FF after
                                    repair
tree, after repair                  setup -5.1 ps SS, hold -0.9 ps FF (-14.4, -3.0)
global route, after repair          setup -36.6 ps SS, TNS -939.1 ps, hold -7.7 ps FF, no
                                    overflow (-51.6, -22.8)
detailed route, markers by pass     15,595 / 2,815 / 2,350 / 361 / 128 / 85 / 74 / 74 / 11 /
                                    11 / 11 / 10 / 10 / 9 / 9 / 9 / 9, seventeen passes in
                                    7,717 s (run 17: 24,408 / 10,023 / 9,261)
ECO                                 routed database -64.6 ps SS, hold -5.5 ps FF; 1,462 flavour
                                    swaps to +0.4 ps SS; 6 buffers and 7 capture flops for hold;
                                    1 net split for slew; 284 delay cells in front of 283 hold
                                    endpoints under the 10 ps margin (func 283, shift 17)
hold buffers                        6.33% of cell area on the ECO's placed database (3,304 cells,
                                    324.78 of 5,129.67 um2), 6.03% on the routed database before
                                    the ECO (``scripts/hold_buffer_share.py``)
==================================  ==========================================================

The worst setup endpoints at global route are the release scheduler's ``request`` and ``late`` registers
(-36.6 and -30.6 ps), behind the allowance levels and groups. The ECO's incremental route stopped on a pin without access point
(``u_cell_lists.second_address[44]``'s scan enable, DRT-1231), and the route of the
whole partition from the kept guides that followed stood at 15,616 markers after its first pass when the
session ended.

The ECO ran again from ``route.odb`` with the flow of commit ``0018b11``, whose second attempt takes the
wires of the 79 nets on and around the two named cells as well (``make BACKEND_THREADS=6
PARTITION_THREADS=6 cta_slice-backend``, ``route.odb`` held as made). That route ended in eight passes with
9 markers, the routed database's own count, so the delay cells stayed (the stage took 4,676 s). The
repair stage's first round, on the 7 nets of the 9 markers, read 180 / 77 / 81 markers in its first passes
and was stopped; the final database was made with ``REPAIR_ROUNDS=0`` from the ECO's.

==================================  ==========================================================
final, func                         setup -72.8 ps SS (TNS -222.9 ps, 5 endpoints: the merge
                                    SRAMs' read address and write data), hold +5.8 ps FF
final, shift                        hold +9.7 ps FF
router markers                      9, those of the detailed route
hold buffers                        6.33% of cell area on the final database (3,304 cells,
                                    324.78 of 5,129.67 um2; ``scripts/hold_buffer_share.py``)
==================================  ==========================================================

The setup loss after the swaps' +0.4 ps is the slew split: the ECO put a BUFx4f in front of a group of
the read address net's loads (one pin over its slew limit), and that buffer takes 112 ps on the worst
path, besides the wires of the rerouted nets. The ECO now gives such a net a stronger driver instead when
its driver has less than 120 ps of setup slack (commit ``9028a57``). The layout is of the RTL of
``1eca91e``, which the slice's later repairs replace, so it had no sign-off run.

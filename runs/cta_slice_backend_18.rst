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
(``u_cell_lists.second_address[44]``'s scan enable, DRT-1231), so it routes the whole partition again from
the kept guides, as in run 12; that route was running when this record was written, so the run has no
final layout, timing or sign-off yet.

Slice: run 12 built again from the committed files on a new machine
====================================================================

The build folder of every earlier run was lost with the machine. Run 13 takes the slice from synthesis
to its final views, GDS and picture with the committed flow (``make BACKEND_THREADS=6 PARTITION_THREADS=6
cta_slice-backend cta_slice-picture`` on commit ``9dde930``, the flow of run 12), on 6 threads, beside
``cta_elig``'s run 16 on 6 more.

Every figure is run 12's:

=============================================  ==========================================
Stage                                          Run 13 (run 12 the same)
=============================================  ==========================================
placement                                      setup +24.9 ps SS, hold -0.3 ps FF
tree, after repair                             setup +2.1 ps SS, hold +7.4 ps FF
global route, after repair                     setup -38.1 ps SS, hold -1.6 ps FF, no overflow
detailed route, markers by pass                15,972 / 3,950 / 3,478 / 396 / 83 / 23 / 23 / 2 ... 2
ECO                                            1,747 flavour swaps, 18 slew buffers, 32 delay cells;
                                               its route stopped on DRT-1231 (``landing_data[69]``/SE)
                                               and ran whole from the guides: 2 markers
repair stage                                   round 1's route stopped (DRT-1231); the ECO's database
                                               stands, 2 markers
final, func                                    setup +4.1 ps SS, hold +6.1 ps FF
final, shift                                   hold -7.6 ps FF in the flow's own extraction
=============================================  ==========================================

Elapsed, from the stages' own timers: place 146 s, tree 112 s, global route 150 s, detailed route
2,916 s, ECO 2,694 s, repair 395 s, final timing and views 178 s; 1 h 51 min from the start of synthesis
to the picture (06:58 to 08:49). The two router markers are run 12's short of ``net3333`` to the VDD pin
at ``g_merge[5]``.

What it shows: the slice of record is rebuilt exactly from committed files at a fixed thread count.

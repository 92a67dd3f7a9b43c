Slice: the ECO's hold margin at 10 ps
======================================

Run 14 builds the slice on a new machine from committed files (``make BACKEND_THREADS=6
PARTITION_THREADS=6 cta_slice-backend cta_slice-picture``), 6 threads, beside ``cta_elig``'s run 17 and the
top's run 25, with one change: the ECO's new cells mend hold to a margin of 10 ps at this level instead of
6 ps (``flow/common/eco.tcl``, a margin per level). Sign-off runs 7 and 9 had read the port path
``ct_data[417]`` to ``landing_data[417]`` at -0.4 ps at FF, where the flow's own extraction read +6.1 ps,
just over the old margin.

=============================================  ==========================================
Stage                                          Run 14 (run 13, the flow of run 12)
=============================================  ==========================================
placement, after repair                        setup +24.9 ps SS, hold -0.3 ps FF (the same)
tree, after repair                             setup +2.1 ps SS, hold +7.4 ps FF (the same)
global route, after repair                     setup -38.1 ps SS, hold -1.6 ps FF, no overflow
                                               (the same)
detailed route, markers by pass                12,327 / 3,536 / 3,136 / 359 / 81 / 23 / 23 / 2 ... 2
                                               (run 13: 15,972 / 3,950 / 3,478 / 396 / 83 / 23 / 23 /
                                               2 ... 2)
ECO                                            1,747 flavour swaps (setup SS -108.0 to -9.6 ps), 18 slew
                                               buffers on 2 nets, 102 delay cells in front of 101
                                               endpoints (72 in func and 57 in shift under 10 ps; run
                                               13: 32 in front of 29 under 6 ps); its route stopped on DRT-1231
                                               (``landing_data[69]``/SE) and ran whole from the guides:
                                               2 markers
repair stage                                   round 1's route stopped (DRT-1231); the ECO's database
                                               stands, 2 markers
final, func                                    setup +0.8 ps SS, hold +4.7 ps FF (run 13: +4.1, +6.1)
final, shift                                   hold -15.6 ps FF in the flow's own extraction (-7.6)
=============================================  ==========================================

The placement, tree and global route repeat run 13's figures; the detailed router's passes do not (the same
thread count, a new machine), and end on the same two markers: ``net3333``, the address buffer
``place3334`` east of ``g_merge[5]`` driving that SRAM's ``waddr_in[4]`` and ten gates, comes down on M5
over the SRAM's west strip at x 141.228 um and drops to M4 at y 20.988 um, inside the SRAM's outline,
where its M4 obstruction and a VDD pin (20.976 to 21.072 um) lie, then jogs west into the pin channel.

Sign-off run 10 (``runs/cta_slice_signoff_10.txt``, whole, 3 cores, 23 minutes) ends OPEN with 24 checks
passing. The ``ct_data[417]`` hold miss is gone; a new one stands: the scan input ``scan_in[0]`` to
``speed[3]``'s SI, -5.5 ps at FF in both modes. The ECO had found it at -2.9 ps and left it, since two
delay cells (what the 10 ps margin asked) did not fit its 74.9 ps of setup::

    eco: speed[3]$_DFF_P_/SI keeps hold -2.87 ps, setup 74.927399 ps
    eco: 102 delay cells in front of 101 hold endpoints

The next step is to place as many delay cells as the setup slack allows where that still reaches 0 ps (one
here); it was written and taken out again unrun, since its ECO and whole route take an hour and the
top's stages needed the memory.

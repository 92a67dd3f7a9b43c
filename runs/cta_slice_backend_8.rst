cta_slice rebuilt with free SRAM corners, input buffers and a slew margin
==========================================================================

The slice was synthesized again from the current RTL (commit 63a63a6, unchanged since run 7) and laid out
with the working tree of commit e70004d on 6 threads. Synthesis gave the 26,398 cells and 3,662.5 um2 of
run 7, and the outline stayed at 192.996 x 62.37 um.

SRAM corners
------------

Run 7's global route overflowed in routing cells over the top-left corners of ``g_merge[3]`` and
``g_merge[4]``, where M2 to M4 have no capacity. The nets there were of two kinds. Some joined two pin
channels, and cut the corner instead of climbing above the SRAM row (``_08345_`` runs from 92.7 18.4 um to
130 to 135 um, past ``g_merge[4]`` and ``g_merge[5]``). The others served the channel's top: the leaf net
``clknet_5_13_0_clk_regs`` came down over ``g_merge[3]`` on M5 to ``clkbuf_sram_3``, which the tree step
places beside the topmost pin (74.52 34.02 um), and 13 tie cells of the write masks stood in the same
rows. Global routing of run 7's tree database, first pass only:

=============================================  ========
Variant                                        Overflow
=============================================  ========
as the flow runs it                            5
the same with no constraints loaded            0
M2 to M4 kept out of the SRAMs' edge strips    8
M4 alone kept out of those strips              0
every layer at 0.10 instead of 0.15            0
=============================================  ========

The overflow is thin, so the fix aims at what stands at the corner. Each pin channel carries a hard
placement blockage from 4.32 um below the SRAM's top edge to the top of its halo (the rows' end caps
excepted), so that the SRAM's clock buffer, the tie cells and the logic stand below or west of it. The
strips between each SRAM's edge and its M4 obstruction (the east side, and the west side above the
topmost pin) are M4 obstructions. The latter is
where run 5's router left its three markers. Both first passes of this run found no overflow, and no cell
stands in the blockages (``clkbuf_sram_3`` went to 72.20 34.02 um).

Inputs and scan slews
---------------------

The flow never buffered its ports. An input had a buffer only where hold repair had put a delay cell on
every branch of its net. ``ct_valid`` drove ``hold6234`` and the NAND2 ``_42336_`` side by side, and
``bf_rd_valid`` and ``eg_credit`` fed AND2 gates straight, since their hold slack needed no delay. Placement
now inserts a BUFx2 at every input after the chains are stitched (1,171), the chains are stitched again
behind the ``scan_in`` buffers after the tree, and placement and global route stop if an input other than
``clk`` and ``scan_en`` meets a cell that is no buffer. On run 7's placement the check failed as it should::

   checks: 1171 inputs meet logic without a buffer: {bf_rd_data[0]} {bf_rd_data[100]} ...

Run 5c's own extraction read the same 0.399 ns at ``u_return_fifo.g_entry[3].data[279]`` SI as sign-off, so
the gap lies between the global routes' estimate and extraction. The repair at global route now works to
a slew margin of 25%, so its target is 0.24 ns.

Runs
----

=======================  =========================================  ==========================================
Stage                    Run 8a (M4 at 0.15)                        Run 8b (M4 at 0.10)
=======================  =========================================  ==========================================
place                    +5.6 ps SS, -0.3 ps FF, 63%                the same
tree                     -29.2 ps SS, +8.3 ps FF, 292.7 to 344.4 ps the same
global route, first      0 overflow, 348,827 um, -402.1 ps SS       0 overflow, 348,862 um, -408.7 ps SS
global route, repaired   1 overflow (one M4 track at 82.1 48.5 um)  0 overflow, 360,501 um
setup SS, hold FF        -216.3 ps, -97.3 ps (rerouted by hand)     -156.9 ps (TNS -76.3 ns), -16.2 ps
=======================  =========================================  ==========================================

Run 8a's repaired routes overflowed once, away from the SRAMs, and the flow stopped. Its database, routed
again with 30 congestion iterations, kept the overflow and read -216.3 ps, so the M4 adjustment was lowered
to 0.10 for run 8b. Both runs spent about 32 minutes in the global route step, most of it in repair.

Detailed route
--------------

Run 8b's global routes went to the detailed router on 6 threads with at most 12 passes. The markers fell
slowly after the third pass::

    pass      0       1      2      3      4     5     6     7     8     9     10
    markers   21,021  7,654  6,793  2,248  1,311  931   758   620   536   459   356

Run 5's route of the freeze's netlist had ended with 3 markers. The last pass was still running when this
record was written, so the ECO stage, the views, the GDS and the sign-off run of this layout have not been
run.

Diagnosis. The worst setup paths after repair end on the release scheduler's request registers
(``u_release.request[*]``) and come from the landing sideband registers under the north pins above the
last SRAM, about 130 um away in a pin channel at 50 21 um. After repair such a path has 20 stages, every
one of them SLVT, so a threshold swap cannot recover it. Before repair the same region read -400 ps, as in
run 7b (-378 ps).

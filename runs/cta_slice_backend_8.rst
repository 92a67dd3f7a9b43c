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
topmost pin) are M4 obstructions, since run 5's router left its three markers there. Both first passes of
this run found no overflow, and no cell stands in the blockages (``clkbuf_sram_3`` went to 72.20 34.02 um).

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

Run 8b's global routes went to the detailed router on 6 threads, with the flow's 12 passes and the
router's closing pass (3 hours 42 minutes in all). The markers fell slowly after the third pass:

=====  =======  =====  =======
Pass   Markers  Pass   Markers
=====  =======  =====  =======
0      21,021   7      620
1      7,654    8      536
2      6,793    9      459
3      2,248    10     356
4      1,311    11     255
5      931      12     196
6      758
=====  =======  =====  =======

Run 5's route of the freeze's netlist had ended with 3 markers. The first passes took 22 to 25 minutes each,
the later ones 7 to 18. Of the 196 markers left, 73 lie at the SRAMs' east edges and 29 at their west
edges, mostly on M4, and the rest among the logic (M2 and M3). Some edge markers cross the new M4
obstructions::

   violation type: Short
           srcs: net:_10308_ net:VDD
           bbox = (64.5010, 30.1920) - (64.6340, 30.2160) on Layer M4

This is the east edge of ``g_merge[2]``: the obstruction kept no wire out of the strip, so the cause of
the edge markers is not settled. Against run 5 the slice has 1,171 input buffers and the slew repair's
buffers more (68% of the core after global route, against 65.6% at the end of run 5c), and M4 at 0.10.

ECO and final
-------------

=====================  ===================  ===================
Figure                 Routed               After the ECO stage
=====================  ===================  ===================
setup SS               -202.2 ps            -144.2 ps
TNS SS                 -122,626.5 ps        -56,273.8 ps
hold FF                -4.1 ps              -4.1 ps
=====================  ===================  ===================

The flavour swaps (596 in seven rounds) took the worst path from -202.2 to -144.2 ps in two rounds and then
stalled, since its cells were all SLVT. The hold miss ends on a scan input, and the stage found no buffer
with setup room to slow. The final database holds 33,086 cells besides fill (2,924 hold buffers, 17.6%
SLVT) at 68% of the core. The final database, DEF, netlist, parasitics and GDS were written, and the
slice's third sign-off run started on them ahead of the views.

Sign-off run 3
--------------

``signoff run signoff/cta_slice.toml -j 6`` on the final database and GDS (26 minutes)::

   SIGNOFF FAIL cta_slice (not signed off): 19 passed; failed: gatesim, rtl, routing, drc, slack, clocks,
   electrical, record; open: lvs; not applicable: frozen, antenna, rebuilt, levels, goals, faults

==============  ==================================================================================
Check           Result
==============  ==================================================================================
rtl, gatesim    the netlist follows the RTL and the mixing runs pass; they fail only on the pending
                rows of the freeze's netlist, which sign-off asks to remove
electrical      port_buffers passes (its pending row is obsolete); slew at 15 pins, worst
                ``_44299_/B`` 0.4175 ns against 0.32
slack           setup func SS -144.2 ps (1,316 endpoints), output setup -43.8 ps (``eg_data[109]``),
                hold func FF -4.1 ps and shift FF -7.4 ps
clocks          port skew 90.5 ps SS against 53.3 (73 egress registers), clock slew 73.6 ps TT at
                ``eg_data[358]``
routing, lvs    the router's markers: 37 shorts, spacing and end-of-line rules
drc             M4.AUX.3 (8) and M4.S.1 (4) beside the west edge of ``g_merge[4]``, above its top
record          cell area 4,917 um2, setup and wire length differ from run 2's figures
others          PASS: lock, placement, size, structure, design, grid, equiv, crossings, macros,
                parasitics, corners, coverage, bench, power, ir, mutants, exceptions, constrained, sdc
==============  ==================================================================================

The sign-off run had no retry: with setup 144 ps short on paths that are SLVT already, a second round of
the ECO by flavour (``cta_slice-eco-signoff``) cannot close it, and the session's time was spent.

Diagnosis. The worst setup paths end on the release scheduler's request registers
(``u_release.request[*]``) and start at the landing sideband registers under the north pins above the
last SRAM, about 130 um away from those registers in a pin channel at 50 21 um. After repair such a path has
20 stages, every one of them SLVT, so no threshold swap recovers it; before repair the same region read
-400 ps, as in run 7b (-378 ps). Closing it needs the release logic placed beside the landing sideband, or
a register stage in the RTL. The router's markers at the SRAM edges need their own study before the next
route.

cta_slice with the sideband at the west end and an egress clock gate per bank
============================================================================

Sign-off run 3 (on run 8's layout) missed setup by 144.2 ps at SS on the paths from the landing sideband
registers to the release scheduler's request registers, and 73 egress registers were clocked up to
90 ps after the port registers' mean. This run changes three things and was taken through global route
on 2 threads (run 9a with the outline that the new netlist gives, run 9b with the frozen outline). No
detailed route was run: the cores served cta_elig's router and the top's first detailed route.

Diagnosis
---------

Run 8's worst path, from sign-off run 3's report, crossed the slice three times. The cell positions, read
from run 8's final database::

    landing_sideband[2]$_DFF_P_     clk 314.4 ps   at the sideband pins above the last SRAM, x 172
    place3945 / place3944 / wire8653   130 ps      buffers at x 172, 108 and 104
    _32775_ XOR2, _32778_ OR4           97 ps      x 8, the cut-through table beside the notice pins
    _33221_ AND4, place3608, wire8573   75 ps      x 6 to 54
    rebuffer9475 ... _34530_ OA21      424 ps      x 136 to 112, cell list logic
    _34535_ OR4 ... _35008_ OA211      145 ps      x 47 to 46, the release scheduler
                                                   slack -144.2 ps

About 290 ps of the path are wire and the buffers that repair put on it. The path starts at the sideband's
port field, which the pins put above the sideband SRAM at the east end, and its other ends lie at the west
edge, where the notice pins are.

The late egress registers stand in the SRAMs' pin channels next to the read data pins, along the whole
row, and all 544 were clocked by one gate (``u_egress_gate``), placed at the middle of the slice
(95.7, 28.1 um).

Changes
-------

* Floorplan: the sideband SRAM stands first in the row, at the west end, and the sideband, buffer request
  and egress control pins above it; data SRAM ``i`` stands in place ``i + 1``.
* Floorplan: the north-east corner of each SRAM gets the hard blockage that its north-west corner already
  had (3.24 x 4.32 um plus the halo): 78 of the 144 markers of run 8's detailed route lay at the
  north-east corners of ``g_merge[2]`` (58) and ``g_merge[4]`` (20), on M2 to M4, beside cells that
  stood at the corner. Two first versions (from the halo, then from just after the end cap) overlapped
  the end caps of the rows east of the SRAMs, whose rows start on the site grid, and failed the
  legalizer's check (DPL-0004, 168 end caps outside their rows); the blockage now starts two sites after
  the end cap.
* RTL: each bank's part of the egress register has its own clock gate, all enabled by ``read_issued``
  (the specification's *RTL freeze* section). The twelve bench runs pass with unchanged figures
  (``signoff --only bench``, 16 of 16 items).
* Outline: the new netlist has 3,697.7 um2 of cells (3,662.5 before) and asked for one more row
  (core 58.32 um, die 62.64 um, run 9a). The flow now keeps the core height of the freeze's netlist
  (``frozen_core_height``, 58.05 um), at 56.2% utilization; run 9b.

Figures
-------

Run 8 is the layout of sign-off run 3 (4 threads to global route). SS unless noted; placement with
ideal clocks and placement parasitics.

=======================================  =====================  =========================  =====================
Stage                                    Run 8                  Run 9a (die 62.64 um)      Run 9b (die 62.37 um)
=======================================  =====================  =========================  =====================
synthesis                                26,398 cells           26,649 cells, 3,697.7 um2  the same
placement, setup / hold FF               +5.6 / -0.3 ps         +19.7 / -0.3 ps            +24.9 / -0.3 ps
release request paths at placement       +18.8 ps               +127.3 ps                  not read
tree, setup / hold SS / hold FF          -29.2 / +19.1 / +8.3   -7.6 / +24.1 / +2.0        +2.1 / +26.7 / +7.4
tree insertion SS, min / mean / max      292.7 / 312.2 / 344.4  352.4 / 368.1 / 407.5      338.9 / 354.4 / 386.4
first global route, setup                -408.7 ps              -114.7 ps                  -114.6 ps
global route after repair, setup / TNS   -156.9 ps / -76.3 ns   -35.2 ps / -1.1 ns         -32.6 ps / -1.6 ns
global route after repair, hold SS / FF  +14.7 / -16.2 ps       +6.9 / -17.5 ps            +9.4 / -1.2 ps
overflow                                 0                      0                          0
wire, first route / after repair         348,862 / 360,501 um   306,486 / 316,747 um       312,157 / 325,674 um
stage time, global route with repair     1,938 s (4 threads)    542 s (2 threads)          519 s (2 threads)
=======================================  =====================  =========================  =====================

The release scheduler's request paths no longer lead; after repair at global route the worst endpoints
of run 9b are the buffer return inputs (``bf_rd_data[208]`` to ``return_data``, -32.6 ps, on the
input budget) and the cell lists' link registers (-26 ps). The repair at global route put 169 hold
buffers in.

The tree is deeper than before. The tree builder puts the clock gates on its macro tree (14 sinks against
6) and balances the register tree to it; with the nine egress gates spread along the row, every sink
came about 40 ps later, and the insertion at SS now reaches 386.4 ps against the clock plan's window of
270 to 350 ps (the specification's *Clock tree* section). Whether the egress registers now meet the port
skew limit is known only after routing: in run 8 the tree's skew was 51.7 ps after the tree and 126 ps
in the routed layout.

Detailed route (run 9c)
-----------------------

Run 9b's global route went on to a detailed route bounded to four passes (``DROUTE_END_ITER = 3``) on 6
threads, beside the other levels' runs, and was stopped in its fourth pass to free the cores for the
integration checks. Markers after each pass, against run 8's route of the same stage (all rule kinds,
the router's own tables):

=====  ======================  ======================
Pass   Run 8                   Run 9c
=====  ======================  ======================
0      21,021 (M2 10,683)      16,044 (M2 8,623)
1      7,654 (M4 2,441)        4,070 (M4 1,051)
2      6,793 (M4 2,309)        3,674 (M4 998)
3      2,248                   stopped
=====  ======================  ======================

The passes took 18, 28 and 23 minutes (run 8: 20, 24 and 22 on 6 threads alone).

Run 9c was not taken further; run 9d below routes the same global route to the end.

Detailed route to the end (run 9d)
----------------------------------

Run 9b's global route again, on 6 threads with the slice's own bound of 16 passes (``cta_slice_DROUTE_END_ITER``),
2 h 35 min in all. The first three passes repeat run 9c's counts exactly. Markers after each pass (the router's
own tables):

=====  ========  ==========================================
Pass   Markers   Time
=====  ========  ==========================================
0      16,044    22 min
1      4,070     24 min
2      3,674     23 min
3      499       12 min
4      236       4 min
5      106       2 min
6      31        2 min
7, 8   25        2 min each
9      12        35 min (the first stubborn-tile pass, 25 GB)
10-16  12        27 min together
=====  ========  ==========================================

Twelve markers are left, all on M4: nine are the wire between the read and write clock pins of each
SRAM (``clknet_sram_0`` to ``_8``) against the macro's M4 obstruction at y 34.01 um, one for each SRAM,
and three at ``g_merge[1]``'s data pins (a spacing and two shorts of one
signal net to the macro and VSS). The ECO (7 minutes) needed no new route: 1,397 cells one flavour faster
took setup at SS from -93.4 to +5.4 ps, and 7 hold buffers one flavour slower and one capture flop took
hold at FF from -2.2 to +1.2 ps.

=======================================  ===========================  ==========================
Stage (the flow's own extraction)        SS                           FF
=======================================  ===========================  ==========================
ECO, routed, before swaps                setup -93.4 ps, hold +6.8    setup +104.1, hold -2.2
ECO, after flavour swaps                 setup +5.4 ps, hold +13.2    setup +119.3, hold +1.2
final, func                              setup +5.4 ps, hold +13.2    setup +119.3, hold +1.2
final, shift                             hold -6.1 ps                 hold -19.9 ps
tree insertion, func, min / mean / max   341.8 / 368.6 / 401.4 ps     201.1 / 219.4 / 247.8 ps
=======================================  ===========================  ==========================

The ECO's flavour swaps for hold read the functional mode only, so the shift mode keeps its hold
misses, and the tree lies 50 ps above the clock plan's window at SS. The build's slice is now this
layout (``build/flow/cta_slice``), and the top's views follow it once the top runs again.


Sign-off runs 4 and 5
---------------------

Sign-off run 4 (``runs/cta_slice_signoff_4.txt``) on run 9d passed 21 checks. Setup meets at every corner
in both modes and at the egress outputs, the egress port skew and the tree's slews pass since each bank's
register has its own gate, and DRC passes (run 8's bent M4 beside ``g_merge[4]`` is gone). LVS found 80
n-wells that reach no tap, all in the rows above the SRAMs' corners:

.. code-block:: text

    fail wells: 80 n-wells reach no tap (fill every row): 28.728,34.83 um, 177.174,34.29 um, ...

The hard corner blockages of the floorplan keep cells out of those rows, and they kept the route stage's
fill out as well, so the wells of the cells east of each corner stood alone. The final stage now removes
the hard blockages and fills their rows (10,878 fill cells), keeping the soft blockages of the pin
channels, which the floorplan check reads. Sign-off run 5 (``runs/cta_slice_signoff_5.txt``) on the
refilled layout passes 23 checks, DRC and the wells among them, and every item that fails stands in
``signoff/pending``, so its verdict is OPEN:

=========================  ===========================================  ==================================
Check                      Sign-off run 3 (run 8)                       Sign-off run 5 (run 9d)
=========================  ===========================================  ==================================
setup, SS                  -144.2 ps, 1,316 endpoints                   met
egress outputs, SS         -43.8 ps, 11 outputs                         met
port skew                  90 ps (73 registers)                         met
hold, FF                   -4.1 ps (func), -7.4 ps (shift)              -4.3 ps (func), -10.4 ps (shift)
router markers, shorts     196, 67                                      12, 1
DRC                        M4.AUX.3, M4.S.1                             clean
slews over 0.32 ns, SS     15 pins                                      36 pins
=========================  ===========================================  ==================================

The floorplan check (``scripts/check_floorplan.py``) reads 67.3% utilization of the core against 56% +- 6
on the final layout, and nothing else. Not done: hold in the shift mode by ECO, the slews, the SRAM clock
wires' markers, and --record.

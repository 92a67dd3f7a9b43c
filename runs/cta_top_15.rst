Top level: a bounded detailed route of the overflowing global route
===================================================================

Runs 12 to 14 left the top's global route with 12,586 to 15,021 overflow, nearly all of it on M6, where the
global router counts half the tracks over the partitions (its transition layer above their M5
obstructions) and puts the partitions' pins two routing cells into the channels. Whether that overflow
is real can only be read from the detailed router, so this run takes run 14's set-aside database (the
committed flow's, 15,021 overflow after repair, M6 14,459) through three passes of detailed routing
(``TOP_DROUTE_END_ITER = 2``) on 6 threads, with the slice's routed abstract of sign-off run 2 (the same
pins as run 8's) and ``cta_elig``'s placed abstract. A first start with six passes was stopped after
twenty minutes, once pass times of over an hour showed it would not end in the session.

The detailed router's view
--------------------------

Markers after each pass, by layer (the router's own tables, all rule kinds added up):

=====  ======  =====  =====  =====  =====  =====  =====  ======  ========
Pass   M2      M3     M4     M5     M6     M7     M1     vias    Total
=====  ======  =====  =====  =====  =====  =====  =====  ======  ========
0      14,246  4,035  3,145  5,060  6,699  1,683  301    3,683   38,852
1      3,108   903    382    169    227    87     100    363     5,339
2      2,225   760    255    71     83     22     82     188     3,686
=====  ======  =====  =====  =====  =====  =====  =====  ======  ========

The passes took 74, 72 and 29 minutes (2 h 55 min with pin access, 16 h 38 min of processor time, 26 GB at
the peak), and the fill then stopped the stage: the flow filled with LVT cells alone, and the placer
refused the gaps beside RVT cells (``[ERROR DPL-0050] No fillers found for RVTN``). The fill is now a
script of its own (``fill.tcl``) with the fillers of all three flavours, as in the partitions, and ran
again on the routed database (650,441 fillers).

M6, which the global router had left 14,459 over, kept 83 markers after the third pass, and M7 22. The
overflow that the global router reports over the partitions is its own model (half of M6 above the
partitions' M5 obstructions), not a shortage of tracks: the detailed router placed the station and egress
wires over the strips on M6 and M7 without it.

What is left lies in the west column, the top's own logic (2,855 of the 3,143 markers of the router's
report have x < 60 um), and mostly on M2 (2,225). Assigned to the cell under each marker's centre:

=============  =====  =======  ========
Master         Cells  Markers  Per cell
=============  =====  =======  ========
AO221x1        2,193  1,035    0.47
AO222x2        2,176  894      0.41
SDFHx1         9,324  482      0.05
AO21x2         1,462  69       0.05
BUFx16f        2,740  51       0.02
BUFx12f        2,418  33       0.01
INVx1          4,817  10       0.002
none (wiring)         428
=============  =====  =======  ========

The two wide AND-OR gates, a tenth of the cells, carry 61% of the markers, as they did in ``cta_elig``
(run 9): their five and six inputs stand on neighbouring M1 columns. They are the station selects and
the FIFO heads' multiplexers. The top's synthesis now bars the same gates as ``cta_elig``'s (five and
more inputs), for the next run.

Synthesized again with those gates barred (synthesis only, in a build folder of its own), the top's own logic
has 26,585 cells against 26,489, and none of the barred masters.

Timing of the routed top
------------------------

The flow's final timing stage (``final_timing.tcl``: OpenRCX extraction, one session a mode and corner)
ran on this layout with the slice's final views and ``cta_elig``'s placed views. Its SPEF gives some nets
of the H-tree no wire at all (``clock_center_out``, which drives four branch buffers, has 0.96 fF, all of
it one pin), while the nets below them have their wires (``clock_end_slice0_out`` 12.4 fF), and the
clock reaches ``u_slice0/clk`` at 94.7 ps against 235 to 270 ps after the tree. Its slacks (setup
+148.8 ps at SS, hold -83.6 ps at SS and -57.1 ps at FF) are therefore not figures of this layout. A
first session had read ``cta_elig``'s placed Liberty without the shift by the tree that the placed
views add (``placed_view.py``), and showed hold misses of 293 ps into ``u_elig``; the second read the
placed views, as the flow's stages do.

Sign-off run
------------

The layout was assembled with the partitions' layouts (run 8's slice, run 10b's ``cta_elig``) into one
GDS and judged by the sign-off command without drc, lvs, gatesim, rtl and the function checks, which take
longest at a top (``runs/cta_top_signoff_1.txt``). It passed lock, size, design, equiv, placement, grid,
parasitics, corners and power, and failed on:

* structure and crossings: the configuration listed no crossing and no constant or unread port; it now
  does, with the specification's reasons, and both pass on this layout;
* setup -429.4 ps at SS, -182.2 at TT and -46.6 at FF, ``u_slice0/ct_ready`` to ``u_slice0/ct_data[163]``
  (3,196 endpoints at SS), and hold -4.7 ps at FF on two buffer return inputs;
* 129 slews over 0.32 ns (worst 0.569 ns), and 2,180 egress outputs wired from the slices' pins to the
  ports without a buffer;
* static IR drop 6.82% at ``u_slice3`` against 1%, with the 368 source points on M7: the M6 and M7 straps
  at a 10.8 um pitch carry four slices of 75.7 mW each;
* the routing rules (3,257 markers in the checker's report, 1,461 of them M2 end-of-line keep-outs);
* the slice's abstract: the top was routed against sign-off run 2's, which differs from run 8's in the
  obstructions (the pins are equal).

Its timing audits (exceptions, constrained, sdc) had run for over an hour when the run was stopped, and
clocks, record and goals were not reached.

The route bounded to three passes leaves these markers in the layout; the router's later passes and the
bar on the wide gates are the next steps. The global route stage still stops on its overflow, so the
flow as committed does not reach the detailed route by itself: this run took the set-aside database by
hand.

Not run: drc, lvs, gate-level and RTL checks of the top, flat timing across the levels, the scan shift
through the assembled chains.

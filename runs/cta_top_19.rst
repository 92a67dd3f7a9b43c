Top level: routed against abstracts obstructed over their outlines
==================================================================

Run 19 takes the top of commit ``b561661`` from the floorplan again, on 6 threads, with the partitions'
abstracts read through copies whose obstructions cover each whole outline (``abstract_lef.py``, run 18).
The slice enters with its routed abstract and timing views (run ``cta_slice_backend_11``), ``cta_elig``
with its placed ones (run ``cta_elig_backend_14`` through placement).

Tree and global route
---------------------

=============================================  ======================  ======================
Figure (the flow's own, SS setup, FF hold)     Run 17b / 18            Run 19
=============================================  ======================  ======================
tree: setup SS after repair                    -9.0 ps                 -158.9 ps
tree: tap spread SS / FF                       9.6 / 26.3 ps           14.3 / 31.6 ps
own tree below its tap, SS                     303 to 367 ps           304 to 406 ps
first global route, overflow (layer table)     1,445                   2,028
after repair, setup SS / hold FF               -141.9 / -13.1 ps       -128.4 / -5.1 ps
after repair, overflow (layer table)           1,511                   2,186
  in the flow's own count                      1,173                   1,903
  of it in the channels, horizontal            834                     1,148
stage time                                     1,804 s (4 threads)     2,159 s
=============================================  ======================  ======================

With the obstructions over the whole outline the channels lose the 2.1 um strip along each slice's south
edge, where runs 17 and 18 had routed, and the horizontal overflow in the channels grows by a third;
the landing data (``ct_data``) and the repair's buffers cross most of it, as before. The tree step reads
the routed slice's timing view, whose clock pin loads the tap differently from the placed view's
(``placed_view.py``), and its worst path after repair is a buffer return into ``u_slice3``
(``bf3_rd_data[510]``, -158.9 ps), whose input port drives the wire to its first buffer itself (236 ps).
After the repair at global route, 65 endpoints are short at SS, the worst ``u_slice3/bf_rd_sb[0]``
(-128.4 ps), buffer requests (``bf3_req_addr``, -105.7 ps) and returns; two hold endpoints are short at
FF (-5.1 ps at ``bst_queued[27]``).

Detailed route
--------------

The overflowing global route went on to a bounded detailed route (``TOP_GRT_ALLOW_OVERFLOW = 1``,
``TOP_DROUTE_END_ITER = 4``, five passes) on 6 threads, with ``oom_score_adj`` 1000, alone beside
``cta_elig``'s route and ECO: 1 h 23 min, 28.6 GB at the peak, then the fill (596,448 fill cells).

=====  ======  =====  =====  ===  ===
Pass   0       1      2      3    4
=====  ======  =====  =====  ===  ===
Run 15 38,852  5,339  3,686  --   --
Run 19 30,966  4,563  2,733  685  599
=====  ======  =====  =====  ===  ===

Where the 599 markers of the router's report lie (their boxes' lower left corners), by layer and by net:

=============================================  =======
Region                                         Markers
=============================================  =======
north margin, y above 320 um                   479
channels and over the strips                   117
west column, x below 55 um (the top's logic)   3
=============================================  =======

M7 297, M6 150, V6 91, M5 31, M4 19, M2 5, M3 4, V4 2; nets named in them: the landing data
(``ct_data``) 240, egress data of slices 0 and 1 233, buffer returns 348, VDD 27. The west column, which
held 91% of run 15's markers on the wide AND-OR gates, is now nearly clean (the synthesis bar on those
gates), and the global router's overflow in the channels came down to 117 markers. What is left is the
16 um margin north of ``u_slice0``, where the landing data, the egress and the buffer returns of all
four slices turn from the west column onto M6 and M7 and cross one another. A wider margin, or ports
spread along the north edge for the buses of the northern slices, is the next step (not tried).

The layout is merged with the slice of run ``cta_slice_backend_11`` and ``cta_elig`` of run 14 into the
top's GDS (picture in the README). Not run on it: the sign-off command, the flow's final timing of the top.

After the route
---------------

Read on this layout in the next session, with the slice of run ``cta_slice_backend_11`` and ``cta_elig`` of
run 14 (its routed timing views written for the purpose, one session a corner):

- The flow's final timing (``make top-timing``, RCX in the session, the partitions' routed views): setup
  +141.3 ps at SS on ``clk``; hold -64.0 ps at SS and -47.0 ps at FF (``bf_state[22]`` into
  ``bst_queued[22]``, whose capture clock comes through the five delay buffers of the top's register
  branch). Sign-off run 2 read -161.1 ps of setup and -3.0 ps of hold on the same layout; the two
  disagree by 300 ps of setup and 44 ps of hold, and the flow's final timing has not been compared with
  the command's path by path. The sign-off's figures are the ones in the README.
- Sign-off run 2 (``runs/cta_top_signoff_2.txt``), the first whole run of the top: SIGNOFF FAIL with 19
  checks passing (bench, gate-level, RTL, equivalence, coverage, mutants, crossings, power, timing
  constraints among them).
- Flat timing across the levels (``runs/cta_top_19_flat.txt``): setup -339.1 ps at SS on a buffer return
  into ``u_slice0``, hold -3.0 ps at FF; tap spread 39.9 ps SS and 46.4 ps FF; every tree below its tap 297
  to 434 ps at SS against the window of 270 to 350 ps; insertion 667.2 ps against 595; skew across the
  levels 145.7 ps against 100.
- Scan shift on the routed netlists of all three levels (``runs/cta_top_19_scan.txt``): 25 of 25 chains,
  38,967 flops, pass.

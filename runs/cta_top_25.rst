Top level: the committed flow on a new machine, with a sizing stage after the flavour ECO
========================================================================================

The build folders were lost with the machine again. Run 25 takes the committed flow (run 24's) from
synthesis to global route on the partitions' placed views (``placed_view.py``), since their back ends
were being rebuilt beside it (slice run 14, ``cta_elig`` run 17), with 4 threads to global route
(``make TOP_BUILD=build/flow/cta_top_25 TOP_THREADS=4 TOP_GRT_ALLOW_OVERFLOW=1 top-global-route``) and 9 for
the bounded detailed route (``TOP_DROUTE_END_ITER=4``). Run 24 had both partitions' final views from its
start, so the two runs' figures before the ECO compare views as well as layouts.

Global route
------------

=============================================  ======================  ======================
Figure (flow's own, SS setup, FF hold)         Run 24 (final views)    Run 25 (placed views)
=============================================  ======================  ======================
placement, setup SS                            -3.3 ps                 -0.1 ps
tree: setup SS after repair, TNS               -41.9 ps                -13.1 ps, -67.9 ps
tap spread SS / FF after the tree              --                      9.8 / 26.6 ps
own tree below its tap, SS                     --                      328.1 to 383.0 ps
global route before repair, setup SS / TNS     -146.0 / -2,977.8 ps    -59.3 / -1,032.8 ps
global route after repair, setup SS            -72.0 ps                -45.3 ps
  endpoints failing, TNS                       14, -251.2 ps           21, -279.6 ps
hold FF                                        +6.1 ps                 +3.5 ps
overflow, flow's count / layer table           591 / 830               611 / 964
global route, first and after repair           821 s, 734 s            907 s, 735 s
=============================================  ======================  ======================

All 21 failing endpoints at global route are landing registers of the broadcast stations (``u_broadcast3``
13, ``u_broadcast0`` 6, ``u_broadcast2`` 2; worst ``u_broadcast3.ct_data[265]``, -45.3 ps); no buffer
return and no slot clock gate fails. The worst path, read on the same database with the placement's
estimate, runs from the input station's head register ``u_input3.head_port[7]`` through the grant logic
(hungry and first choice), the choice's buffer tree up the column (fanouts 41, 24 and 33) and the select
(AO22, AO21, AO21) into the landing register. The landing registers' own paths out, to the slices'
``ct_data`` pins, keep 262 to 409 ps of setup in the same estimate, and their inputs 13 to 19 ps of hold at
FF: a later clock at the landing registers (useful skew) has room on the way out and little on the way in.

Detailed route
--------------

Five bounded passes on 9 threads (1 h 0 min, 30.1 GB at its peak, beside ``cta_elig``'s detailed route):
25,830 / 3,614 / 2,043 / 156 / 104 markers, against run 24's 27,725 ... 202 / 94. Of the 104, 82 lie at
``u_slice1``'s east end (x 240 to 250 um, y 190 to 210 um) as before, 13 at ``u_slice0``'s east end (y 260
to 270 um), 5 in the west column at y 160 um; 43 are shorts.

ECO by flavour
--------------

On the slice's final views (run 14) and ``cta_elig``'s placed views, 8 threads, 11 minutes: setup at SS from
-162.6 ps (TNS -33,698.2 ps) to -73.0 ps (TNS -539.8 ps) with 1,895 swaps, and none for hold (hold at FF
+1.0 ps)::

    eco: setup round 0, 1061 cells one flavour faster, setup ss -91.1 ps, hold ff 1.1 ps
    eco: setup round 1, 798 cells one flavour faster, setup ss -73.0 ps, hold ff 1.0 ps
    eco: 1895 swaps for setup, 0 for hold

The sizing stage, tried and stopped
-----------------------------------

``flow/cta_top/eco_size.tcl`` (new) takes the swapped database on, on its own extraction: each driver of a
pin over its slew limit one size stronger (three rounds), each cell of the failing setup paths whose output
slew is over 100 ps one size stronger (a round kept only if TNS falls), and delay cells in front of hold
endpoints under 3 ps at FF where setup has room; every other cell LOCKED, the changed cells legalised
beside their places, their nets' wires destroyed, an incremental global route, then a bounded detailed
route in a session of its own (``eco_route.tcl``, driven by ``eco_attempts.tcl``). Its own figures::

    eco size: slew round 0, 92 pins over their limit, 53 drivers one size stronger
    eco size: slew round 1, 60 pins over their limit, 22 drivers one size stronger
    eco size: slew round 2, 60 pins over their limit, 21 drivers one size stronger
    eco size: setup round 0, 39 cells one size stronger, setup ss -73.0 ps, TNS -194.0 ps (before -546.0)
    eco size: 96 drivers stronger for slew, 39 cells for setup, 9 delay cells for hold (0 endpoints kept)

So the sizes alone take TNS from -546.0 to -194.0 ps but not the worst path (-73.0 ps), and leave 60 pins
over their slew limit (the wire, not the driver, sets those). The detailed route did not finish:

- The first try, in the sizing session itself, with the 228 nets of the 101 changed cells: the router
  stopped in its first pass on a pin without access point,
  ``[ERROR DRT-1231] Pin u_broadcast0.ct_data\[319\]$_DFF_P_/SE does not have access point``, a flop
  that the stage had not moved, on a scan-enable net whose driver it had sized.
- The second, with the nets of every cell within 1 um of a changed cell too (3,182 nets): the same stop in
  its first attempt; its second attempt, with that flop's nets cleared as well, passed pin access, but its
  first pass stood at 7,605 markers at half way after 13.6 minutes (27 GB) and was stopped, since its three
  passes would not have ended in time for this record.

The committed flow keeps the stage and its retries, off by default (``TOP_ECO_SIZE = 0``: the swapped
database is the final one), which is how run 25's final database was written. Next: size without
destroying wires (an incremental detailed route of only the nets whose pins moved, the others keeping their
wires over the pins), or size before the detailed route, at global route, where it costs no reroute.

Final timing
------------

``make ... TOP_ECO_SIZE=0 build/flow/cta_top_25/final.odb top-timing`` on the slice's final views (run 14)
and ``cta_elig``'s placed views, since ``cta_elig``'s rebuild (run 17) was still in its detailed route:

=============================================  ======================  ======================
Final figure (flow's own extraction)           Run 24 (final views)    Run 25
=============================================  ======================  ======================
router markers                                 94                      104
setup SS, endpoints, TNS                       -87.1 ps, 116, -2,898.0 -72.7 ps, 29, -538.2 ps
hold FF, endpoints                             -2.9 ps, 8              +0.7 ps, none
shift hold SS / FF                             -- / +8.9 ps            +25.9 / +8.5 ps
pins over their slew limit at SS               --                      89
=============================================  ======================  ======================

Of the 29 failing endpoints, 24 are landing registers of ``u_broadcast2`` and ``u_broadcast3``
(``ct_data[268]``, -54.8 ps) and 5 are buffer returns into the slices (``u_slice3/bf_rd_data[1]``, -72.7 ps,
the worst; ``u_slice1/bf_rd_data[18]``, -51.3 ps; ``u_slice3/bf_rd_sb[1]``, -26.8 ps). No sign-off run, GDS
or picture was made of this layout, since ``cta_elig``'s final layout and views did not exist before the
session's end; its figures on ``cta_elig``'s placed views are not comparable with a sign-off run, and run
22 stays the top's layout of record.

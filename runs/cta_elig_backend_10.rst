cta_elig: a bounded detailed route for a first whole sign-off run
================================================================

Run 9's detailed route (4 threads) was stopped by the end of a session in its fifth pass. Run 10 routed
the same global route again on 8 threads, and passed through the same marker counts as run 9, pass for
pass (the router's result does not depend on the thread count here):

=====  =======================  ==============================
Pass   Markers after the pass   Time on 8 threads (run 9: 4)
=====  =======================  ==============================
0      12,621                   24 min (33)
1      4,102                    34 min (62)
2      3,896                    30 min (51)
3      1,200                    40 min (42)
4      901 at 80% of its tiles  over 30 min, stopped
=====  =======================  ==============================

From the fourth pass on, the router reworks only the tiles with markers, and a few tiles in the region
of the 32 ports' state took minutes each, mostly on one thread. Eight more passes at that pace would not
have ended in the session, and the back end and the sign-off run could not have followed. Run 10b routes
the same global route with the passes bounded to 0 to 3 (``DROUTE_END_ITER = 3``, now a setting of the
route stage), so that the partition reaches its ECO, final views, GDS and a whole sign-off run with the
markers of the fourth pass left in it.

Run 10b
-------

The same four passes, by layer (the router's own tables, all rule kinds added up):

=====  =====  =====  =====  =====  ===  ====  ======
Pass   M2     M3     M4     M5     M1   vias  Total
=====  =====  =====  =====  =====  ===  ====  ======
0      6,823  2,991  2,011  205    147  444   12,621
1      1,481  1,209  1,001  76     126  209   4,102
2      1,367  960    1,140  65     112  252   3,896
3      423    316    300    41     11   109   1,200
=====  =====  =====  =====  =====  ===  ====  ======

The route took 96 minutes on 8 threads (207,129 um of wire), the back end 10 more (ECO, final
database, GDS, timing reports, views, picture). The flow's own figures, on its OpenRCX extraction:

=======================================  ===========================  ==========================
Stage                                    SS                           FF
=======================================  ===========================  ==========================
ECO, routed, before swaps                setup -50.4 ps, hold +16.8   setup +119.1, hold -0.4
ECO, after flavour swaps                 setup +11.2 ps, hold +16.7   setup +119.1, hold +1.1
final, func                              setup +4.3 ps, hold +9.3     setup +123.7, hold -4.7
final, shift                             hold +12.2 ps                hold -9.6 ps
tree insertion, func, min / mean / max   281.8 / 300.8 / 336.8 ps     162.4 / 177.9 / 204.0 ps
=======================================  ===========================  ==========================

The tree lies in the clock plan's window of 270 to 350 ps at SS.

Sign-off run 1
--------------

The partition's first whole sign-off run (``runs/cta_elig_signoff_1.txt``, 8 cores, about 22 minutes)
passes 20 checks, among them equiv, rtl, clocks (insertion, skew and slews of the tree), crossings,
structure, the grid and IR drop, bench and coverage through the top's bench, and fails eight:

=============  =============================================================================================
Check          What fails
=============  =============================================================================================
routing        the 1,200 markers (1,121 of them at x 20 to 50 um, the ports' state), 239 shorts
lvs            61 shorted nets from the same markers
drc            M4 and M5 spacing, bent M4 and via spacing beside the same markers
slack          hold -3.6 ps at FF (func, 10 endpoints) and -9.3 ps (shift, 107), on unbuffered input paths
electrical     62 pins over 0.32 ns at SS (worst 0.392 ns); ``desc_valid[0]`` to ``[2]`` without an input buffer
gatesim        all 24 runs stop at the first clock edge on the RTL credit assertion in ``u_slice0``'s release
               scheduler, before a reset can reach the slice (random and all-ones start states)
mutants        70% of all mutants (21 of 30) at this level against 85%
record         no row in ``runs/signoff.csv`` for ``cta_elig``
=============  =============================================================================================

Setup meets at every corner in both modes. The partition's flow now buffers every input but the clock
and scan enable and repairs at global route to a 25% slew margin, as the slice's does; neither has been
run on this partition yet. The gate-level stop is a weakness of the assertion, read from the logs: the
bench's RTL runs start from reset, the gate-level runs do not. Every item stands in ``signoff/pending``.

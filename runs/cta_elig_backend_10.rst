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

RESULTS

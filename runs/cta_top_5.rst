Top level: global route after the tree (stopped)
================================================

``global_route.tcl`` routes M2 to M7 with an adjustment of 0.25, clock nets that drive no register on M6
and M7, and up to 30 passes against congestion. On the database after the tree (4,249 hold buffers,
2,180 delay cells at the ingress ports, the H-tree and the top's own trees) the router was still in its
extra passes after 32 minutes on six threads::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 25/30

It leaves those passes as soon as the overflow is gone, so the overflow was not cleared after 25 of them,
and the passes had slowed from 1.3 to 2.5 minutes each. The run was stopped there, without a figure for
the overflow, the repair on the routed estimate or a database. The placed design with west pins by bit
had 482 overflows after three passes (run 2), so the tree's and the hold repair's cells account for the
rest. Detailed routing was not started: global route has overflow, and setup (-93 ps) and hold (-29 ps)
were open at the tree.

Next: a global route with fewer passes to read where the overflow lies, the west pin band closed up around
``u_elig`` to shorten the station select, and the final partition views, on which the hold repair at the
partition pins is to be judged.

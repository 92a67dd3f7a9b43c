Top level: repair with the tree built
=====================================

After the tree, ``post_cts.tcl`` sets ``::clock_tree_built``, reads the functional constraints again (port
budgets from the mean arrival) and repairs setup, then hold at SS and FF. The first pass read::

    ss max  clk  -407.1      ss min  clk  -174.6      ff min  clk  -120.9
    [INFO RSZ-0046] Found 18493 endpoints with hold violations.
    [ERROR RSZ-0060] Max buffer count reached.

Three causes were found and two were fixed.

The scan links crossed between branches of the core tree. The chains took the flops of a band in order
of position, so a link often joined flops of two different FIFO slot gates, whose branches differ by up
to 100 ps. The chains now follow each clock net (the slot gate's output) through its flops, and the scan
inputs with hold misses fell from thousands to 125 (-6 ps on average).

The ingress cells enter at the mean clock arrival with no minimum delay (the locked budget is 0 to
427 ps), and the 5% derate on either side of a 540 ps clock path leaves every FIFO slot about 50 ps short
of hold, 8,698 endpoints in all. A hold buffer at each slot would take 8,700 cells. The port buffer of
each ingress cell input is now a delay cell (``HB4xp67``), one for the four slots it feeds: 2,180 cells.

The last cause is the late select of the broadcast stations. ``ct_ready`` and ``ct_hungry`` leave the
slice through a weak driver, and the grant they decide selects 545 bits whose multiplexers now stand
along the whole column. The path is ``u_slice3/ct_hungry[0]`` (clock to output 438 ps with the tree of
the view), the rotation, a five-level select tree of 400 ps and the AND-OR into ``u_slice3/ct_data``.
Electrical repair on the slice pins and 20 passes of setup repair took it from -407 to -93 ps, and it
was stopped there. The architecture leaves the whole cycle from the slice's registered ``ct_ready`` to
its landing register to this path. With the west pins by bit, a band closed up around ``u_elig`` would
shorten the select tree; registering the grant in the top would need a change of the slice's protocol.

========================================  ==============  ================
Figure (placement parasitics)             First pass      After the fixes
========================================  ==============  ================
setup WNS, SS                             -407 ps         -93 ps
setup endpoints failing                   1,039           417
hold endpoints failing before repair      18,493          6,305
hold WNS after repair                     -73.7 ps        -29.3 ps
hold TNS after repair                     -197 ns         -18.4 ns
hold buffers inserted (cap 10%)           4,237           4,249
========================================  ==============  ================

Hold repair stopped at its cap of a tenth of the instances in both passes. The worst of what is left are
buffer returns into ``u_slice0`` (``bf_rd_data``), whose hold at the slice pin depends on the slice's
tree, which the run-time copies of the placed views only assume (300 ps at SS, 180 ps at FF). These
figures are estimates until the final views exist, and the repair will be run again on them.

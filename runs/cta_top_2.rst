Top level: congestion of the west column
========================================

The first global route of the top, with each pipeline's cell pins in one band beside its FIFO, crossed
the column's worst cut with 2,585 wires on its 3,530 vertical tracks (73%) and overflowed by 7,087. With
the scan flops of the previous run the same arrangement gave::

    worst cut at y 191.7 um: 2853 wires, 80.8% of the tracks
    Total          5454254       2021891           37.07%            17 / 20 / 13772

Two causes were found. The scan chains were stitched as the partitions' are, in order of x across strips
80 um tall, so every link hopped up and down the column. The chains now run through bands 2.7 um tall,
east along one band and west along the next. The FIFO heads were the other cause. Each slice's station
selects among all four heads, so a cut between two pipelines' bands carries four 545-bit heads, wherever
the stations stand.

The architecture's first alternative was tried as written. The cell pin bands closed up around the
descriptor pins into the shortest band that holds every west pin (144 um at every other track of M4 and
M6, y 89.5 to 233.5 um), and the FIFOs, head multiplexers and stations (8,776 registers and 13,399 cells
traced back from the slices' ``ct_*`` pins) were placed in a region beside it. The heads then crossed the
middle of that region instead, and it came out worse. The legalizer also took over 25 minutes with the
region in place.

What halves the cut is to order the west pins by bit: bit b of the four pipelines' cells stand side by
side, with the descriptors in the middle. Each bit's slots, head multiplexers and the four stations'
selects are then placed together, and only each slice's selected 545 bits run along the column. This
keeps the pipelines' pins on the west edge but no longer groups them by pipeline, which the floorplan
section of the specification has to follow.

=====================================  ==========  ==================  ========
Arrangement (global route, 3 passes)   Worst cut   Share of 3,530      Overflow
=====================================  ==========  ==================  ========
bands by pipeline, no scan flops       2,585       73.2%               7,087
bands by pipeline                      2,853       80.8%               13,772
bands closed up, stations in a region  3,049       86.4%               19,719
bands by pipeline, chains in bands     2,588       73.3%               3,014
pins by bit, chains in bands           1,620       45.9%               482
=====================================  ==========  ==================  ========

Placed timing at SS with pins by bit: WNS 0 and hold +10.5 ps, as with bands by pipeline. Global
placement took 509 s on three threads. The remaining overflow (M5 353, M6 66, M4 37) is left to the full
global route of the flow, which runs 30 congestion passes.

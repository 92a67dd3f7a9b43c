Top level: returns in line with their slice pins, global route without overflow
===============================================================================

Every cell between a north pin of ``u_slice1`` to ``u_slice3`` and the slice's own pin (port buffer, hold
buffers, repeaters) is now moved in line with the slice's pin after each repair, into the north margin or
the channel on the wire's way down that lies nearest to where repair put it, and the cell at the slice
pin into the channel above the slice (``returns.tcl``). A first version held the port nets against new
repeaters and put every cell above the slice. That left ``bf3_rd_valid`` 263 um of bare M7 from the north
edge and missed setup by 71.6 ps, so repeaters now stay where repair spaced them. Global route keeps a
reserve of 0.15 on M7 instead of 0.25 (M2 to M6 keep 0.25). Over the partitions M7 carries only the
buffer interface's straight runs, and with 0.25 and the straps the 1,635 returns over ``u_slice0`` took
86% of what was left.

Two corrections to run 7's tree stage: only the data and sideband inputs of the ingress cells get a delay
cell as port buffer, and hold repair no longer takes setup slack (``-allow_setup_violations`` is gone).
Hold repair still met both corners within its margin.

The first ten passes of global route left overflow, the router then relaxed the tree's non-default rule
on one clock net and ran ten more, 823 s in all::

    M2   710855   199293   28.04%   0 / 0 / 0
    M3   961769   403908   42.00%   0 / 0 / 0
    M4   726592   219413   30.20%   0 / 0 / 0
    M5   706955   248807   35.19%   0 / 0 / 0
    M6   925944    93988   10.15%   0 / 0 / 0
    M7  1630205   603474   37.02%   0 / 0 / 0
    Total                          0 / 0 / 0

The router's congestion report still held one marker of one wire in the west column, from its
two-dimensional pass before layer assignment. The stage now decides by the layer table alone, and prints
the markers as a report.

===========================================  ===============  ===============
Figure (SS unless noted)                     Run 7            This run
===========================================  ===============  ===============
setup WNS after the tree                     -125.5 ps        -14.2 ps
setup TNS after the tree                     -1,347.0 ps      -36.8 ps
hold WNS SS / FF                             +25.1 / +10.0    +25.1 / +10.0
hold buffers                                 3,561            3,593
ingress port delay cells                     2,167            2,167
standard cells after the tree                41,675           41,703
standard cell area                           7,465 um2        7,467 um2
global route overflow                        500              0
===========================================  ===============  ===============

The three endpoints left after the tree are the slot gates' enables from ``ig0_cell_valid`` (-14.2 and
-9.3 ps) and the station select into ``u_slice3`` (-13.2 ps). Hold buffers take 4.9% of the standard
cell area and the ingress delay cells 3.0%.

On the global route's parasitics setup is far worse than the tree stage's estimate, and the loss lies in
the station selects, whose selected bits run along the column to the slices' ``ct_data`` pins (22 fF
each in the placed view)::

    before repair   ss max -223.2   ss min +9.8   ff max -78.7   ff min -17.0   tns max -19,250.1
    repair_design   292 buffers in 283 nets
    setup, 20 passes  561 endpoints  -128.1 ps (u_slice1/ct_data[15])  ->  283 endpoints  -74.9 ps
    hold            225 endpoints  -33.8 ps  ->  +3.5 ps with 127 buffers

The repair moved 3,652 cells in line with the slice pins. The incremental route that follows it had not
ended after 35 minutes on four threads, and the stage was stopped there, so the flow has no
``5_1_grt.odb`` of this run and no layer table after the repair. Detailed routing was tried on the
database from before the repair (run 9).

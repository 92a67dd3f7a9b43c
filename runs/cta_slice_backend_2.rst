cta_slice global route: the horizontal layers
=============================================

Global routing of the slice after the tree runs on M2 to M5 only, with the clock on M4 and M5. With the
platform's adjustment of 0.25 the router was still in its extra iterations after 29 of 50, about 30 s each,
and was stopped. A trial at an adjustment of 0.10 with 5 extra iterations took 10 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              273168        172363           63.10%             8 /  0 / 2629
   M3              379736        274271           72.23%             0 /  7 / 905
   M4              285940        160372           56.09%             4 /  0 / 2449
   M5              268676         89388           33.27%             1 /  6 / 121
   Total          1207520        696394           57.67%            13 / 13 / 6104

Diagnosis. Three quarters of the overflow is horizontal, on M2 and M4, where the slice has only two
layers. The congested cells list the egress bus (``eg_data``), the landing bus (``ct_data``, ``ct_sb``)
and the merge buffer's read and write data together with the return FIFO's clock leaves: the egress
register is spread over the partition's width and its 545 outputs run east to their pins. At the east
edge the pins' own cells have no capacity at all (``capacity:0 usage:3``). M5 stays a third used. This is
a matter of placement (the egress register's region, density next to the east edge) and cannot be
settled by the route step's capacities, which only move the detour from the global to the detailed router.

Flow setting kept. The route step runs at an adjustment of 0.05 with 3 extra iterations and
``-allow_congestion``, so that the detailed router sees the result and its violation count decides:

==========================  ==========  ==========  ===============  ===============
Adjustment, iterations      Overflow    Runtime     Setup SS (GRT)   Hold FF (GRT)
==========================  ==========  ==========  ===============  ===============
0.25, stopped after 29      not known   > 15 min    not reached      not reached
0.10, 5                     6,104       10.7 min    not measured     not measured
0.05, 3                     6,596       about 6 min -552.0 ps        -79.3 ps
==========================  ==========  ==========  ===============  ===============

With the global routes' parasitics the slice reads -552 ps at SS, against +6.3 ps after the tree: the
clock arrival at the launching landing register rose from about 310 to 430 ps and the nets of the link
logic carry 20 to 50 fF. Whether that holds after detailed routing and extraction is recorded in the next
run.

Top level: valid pins in the middle, port wires clear of the straps, hold margin at global route
================================================================================================

Run 24 is run 22's flow with three changes, both partitions' final views, 6 threads to global route
(``build/flow/cta_top_24``):

- ``pins.tcl``: the four pipelines' ``ig_cell_valid`` and ``ig_cell_credit`` stand in the middle of the
  west edge with the descriptor and decision pins (as in run 23). From the die's north-west corner,
  ``ig3_cell_valid`` had missed setup at its slot clock gates by up to 62.7 ps after routing.
- ``pins.tcl``: a port's track keeps 0.08 um from a supply strap instead of 0.05 um. The straps are
  0.288 um wide, and the spacing table of M6 and M7 wants 0.072 um beside a wire wider than 0.033 um;
  sign-off run 4 found 34 port wires at the north and east edges that broke it.
- ``global_route.tcl``: the hold repair's margin from 5 to 10 ps, as at the tree step, since the
  extracted route read the input ``bf_state[30]`` 5.4 ps worse than the estimate (-0.36 ps at FF in
  sign-off run 4).

Global route
------------

=============================================  ======================  ======================
Figure (flow's own, SS setup, FF hold)         Run 22                  Run 24
=============================================  ======================  ======================
placement, setup SS                            -0.7 ps                 -3.3 ps
tree: setup SS after repair                    -33.6 ps                -41.9 ps
global route before repair, setup SS / TNS     -157.1 / -5,713.7 ps    -146.0 / -2,977.8 ps
global route after repair, setup SS            -75.1 ps                -72.0 ps
  endpoints failing, TNS                       12, -332.0 ps           14, -251.2 ps
  slot clock-gate enables among them           6 (-22.7 ps)            none
hold FF                                        -4.4 ps                 +6.1 ps
overflow, flow's count / layer table           569 / 937               591 / 830
global route, first and after repair           616 s, 580 s            821 s, 734 s
=============================================  ======================  ======================

The slot clock gates are off the list, hold has margin and the layer table's overflow fell by 107. The
worst endpoints are still returns into ``u_slice3``'s sideband pins (``bf_rd_sb[1]``, -72.0 ps) and,
new, ``u_slice1/bf_rd_valid`` (-36.3 ps) and the egress output ``eg2_cell_sb[15]`` (-28.5 ps), then
landing registers of ``u_broadcast0`` and ``u_broadcast3`` (-14.1 ps and less).

Detailed route, ECO and final timing
------------------------------------

Five bounded passes on 9 threads (about 58 minutes, 28 GB): 27,725 / 4,143 / 2,451 / 202 / 94 markers,
against run 22's 25,950 ... 180 / 137. None is left at the north and east edges beside the straps (34 in
sign-off run 4); 85 of the 94 lie at ``u_slice1``'s east end, as before, 3 on M3 and 3 on M6 in the west
column, 2 at the strips' west edges and 1 on M5 over ``u_slice2``.

The ECO by flavour took setup at SS from -135.0 ps (TNS -21,814.6 ps) to -87.1 ps with 2,283 swaps::

    eco: setup round 0, 1209 cells one flavour faster, setup ss -91.9 ps, hold ff -2.7 ps
    eco: setup round 1, 1074 cells one flavour faster, setup ss -87.1 ps, hold ff -2.7 ps

=============================================  ======================  ======================
Final figure (flow's own extraction)           Run 22                  Run 24
=============================================  ======================  ======================
router markers                                 137                     94
setup SS, endpoints, TNS                       -81.6 ps, 47, -878.9    -87.1 ps, 116, -2,898.0
hold FF, endpoints                             -0.4 ps, 1              -2.9 ps, 8
shift hold FF                                  met                     +8.9 ps
=============================================  ======================  ======================

The route is cleaner, but timing after it is worse than global route predicted. The worst setup
endpoints are now landing registers of ``u_broadcast3`` (``ct_data[302]``, -87.1 ps, and most of the
116), then the sideband return ``u_slice3/bf_rd_sb[1]`` (-73.5 ps). The hold misses are eight data
inputs of ``u_input0``'s slot 3 (``data[134]``, -2.9 ps), whose ports moved when the valid and credit
pins joined the middle of the edge. These paths were not read further, and no sign-off run was made on
this layout, so run 22 stays the top's layout of record.

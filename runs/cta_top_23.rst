Top level: the cells' valid bits in the middle of the west edge, critical nets at global route
==============================================================================================

Run 23 took three changes to run 22's flow through global route, with both partitions' final views,
6 threads (``build/flow/cta_top_23``):

- ``pins.tcl``: the four pipelines' ``ig_cell_valid`` and ``ig_cell_credit`` stand in the middle of the
  west edge with the descriptor and decision pins. They had led the edge's list, so ``ig3_cell_valid`` sat
  at the die's north-west corner and its slot clock gates missed setup by up to 62.7 ps after routing in
  run 22.
- ``global_route.tcl``: ``-critical_nets_percentage 2`` on both routes, with placement parasitics
  estimated before the first, so that the worst nets keep their routes while others are ripped up. It was
  meant for the returns into ``u_slice3``'s sideband pins, which run 22's route sent into the column.
- ``global_route.tcl``: the hold repair's margin from 5 to 10 ps, as at the tree step, since the
  extracted route read the input ``bf_state[30]`` 5.4 ps worse than the global route's estimate (-0.36
  ps at FF in sign-off run 4).

=============================================  ======================  ======================
Figure (flow's own, SS setup, FF hold)         Run 22                  Run 23
=============================================  ======================  ======================
placement, setup SS                            -0.7 ps                 -2.9 ps
tree: setup SS after repair                    -33.6 ps                -40.2 ps
global route before repair, setup SS / TNS     -157.1 / -5,713.7 ps    -131.1 / -4,237.9 ps
global route after repair, setup SS            -75.1 ps                -106.4 ps
  endpoints failing, TNS                       12, -332.0 ps           13, -405.3 ps
  slot clock-gate enables among them           6 (-22.7 ps)            none
hold FF                                        -4.4 ps                 +3.4 ps
overflow, flow's count / layer table           569 / 937               598 / 965
route time (first route)                       616 s                   720 s
=============================================  ======================  ======================

The valid bits in the middle took every slot clock gate off the failing list. The critical nets did not
keep the sideband returns straight: ``u_slice3/bf_rd_sb[0]`` fell from -65.3 to -106.4 ps, 9 of the 13
failing endpoints are returns into ``u_slice2`` and ``u_slice3``, and the overflow grew by 29 in the
flow's count. The option came out again, and run 23 was not routed further.

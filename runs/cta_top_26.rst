Top: a later clock at the station landing registers (trial)
===========================================================

Run 26 repeats run 25's committed flow from synthesis to global route on the RTL of commit ``3edb7df``
with both partitions' placed views (4 threads, the top's interface being the same after the RTL repairs),
and then, from the same tree database, tries the landing register skew of ``flow/cta_top/skew.tcl``
(``TOP_SKEW=1``).

Without the skew the global route gives run 25's figures again: setup -45.3 ps at SS (TNS -279.6 ps), 21
endpoints, all station landing registers (``u_broadcast3.ct_data[265]`` worst), hold +3.5 ps at FF,
overflow 964 in the layer table. Read on the tree database (placement estimate, after the tree's repairs),
the 36 landing register bands keep 13 to 55 ps of hold and 263 to 738 ps of setup on their paths out to
the slices, and their own setup lies between -9.9 and +86.6 ps::

    band u_broadcast3.u_cell_gate.u_icg_band4  y 145.3 regs 61 setup  -9.9 hold 55.4 out 553.3
    band u_broadcast1.u_cell_gate.u_icg_band6  y 253.8 regs 61 setup  -3.7 hold 24.9 out 539.8

One BUFx6f after a band's gate delays the band by 15.3 ps at SS and 9.0 ps at FF. The first placement of
the call, after the global route's first pass, stopped the tool inside ``insert_buffer`` (a crash in the
detailed placer's ``pointOffMacro``), so the stage runs after the tree's tap balance instead. There, before
the setup repair, every band reads about -200 ps and all 36 took a buffer (14.6 ps at SS and 8.9 ps at FF
each in that database), a uniform later clock for every landing register. Its global route, after the
same repair and second route:

=================================  ========================  ========================
Global route, after repair         run 26, ``TOP_SKEW=0``    run 26, ``TOP_SKEW=1``
=================================  ========================  ========================
setup at SS                        -45.3 ps, TNS -279.6 ps   -10.1 ps, TNS -36.9 ps
endpoints failing at SS            21 (landing registers)    7 (4 landing registers,
                                                             3 buffer returns)
hold, clk at SS and FF             +16.7 ps, +3.5 ps         +22.1 ps, +6.3 ps
overflow (layer table)             964                       903
=================================  ========================  ========================

The worst endpoints are now ``u_slice1/bf_rd_valid`` (-10.1 ps), ``u_broadcast3.ct_data[268]`` (-8.8 ps)
and ``u_slice3/bf_rd_sb[0]`` (-7.7 ps). The trial stops at global route (placed partition views, RTL of
``3edb7df``); it was not routed in detail. ``TOP_SKEW`` stays 0 until the skew is judged on the repaired
partitions, and the stage's setup test is moot where it runs (before the setup repair), so it places a
buffer on every band that its hold allows.

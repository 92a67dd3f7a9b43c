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
the setup repair, every band reads about -200 ps and all 36 took a buffer. The global route of that
database had not ended when this record was written, so the trial has no result yet, and ``TOP_SKEW``
stays 0.

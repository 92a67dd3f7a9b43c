cta_slice detailed route on floorplan C, and the fill that stopped it
=====================================================================

The slice was rebuilt from synthesis on floorplan C with the functional constraints of commit ec07075 (40 fF on the
outputs the top carries over the strips, 20 ps minimum delay on the inputs driven from the top's registers)
and the repair of the global route step on whole routes. Global routing after the tree found no overflow
before or after the repair:

.. code-block:: text

   route: global overflow 0
   timing: global_route_first ss setup wns -119.4 tns -80845.7 hold wns -5.2 ps
   route: global overflow 0
   timing: global_route ss setup wns -34.1 tns -2753.0 hold wns 19.9 ps
   timing: global_route ff setup wns 116.5 tns 0.0 hold wns -5.0 ps

The worst paths left at global route are the cell lists' link registers and the SRAM read addresses, which
one buffer tree carries across the nine SRAMs.

The detailed router (5 threads, at most 12 passes) converged as follows, in about 2 hours 15 minutes:

=====  ===========  =====  ===========
Pass   Markers      Pass   Markers
=====  ===========  =====  ===========
0      11,866       6      41
1      1,919        7      32
2      1,498        8      32
3      190          9      6
4      127          10     5
5      66           11     not recorded
=====  ===========  =====  ===========

The first pass's markers were mostly M2 end-of-line keep-outs, rechecks and shorts at pin access. From the
seventh pass on, the router reworked a few stubborn tiles for 4 to 25 minutes a pass.

The stage then stopped in fill, before it wrote its database:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for SLVTN.

The route step filled with the first flavour's cells only, and a gap takes the implant of its
neighbours, so gaps between SLVT cells had no filler. The step now offers the fillers of every flavour
(checked on the slice's global route database: 110,380 fillers placed, placement clean) and writes the
routed database before filling.

The detailed route was run again from the same global routes on 8 threads. It repeated the same passes
(11,866, 1,919, ... 5 after the tenth) and ended with 3 markers after 99 minutes:

.. code-block:: text

   violation type: Short
           srcs: net:VDD net:net2386
           bbox = (85.7170, 20.9760) - (85.8020, 21.0000) on Layer M4
   violation type: Short
           srcs: inst:g_merge\[3\].u_data.u_macro net:net2386
   violation type: Short
           srcs: net:net2751 inst:g_merge\[3\].u_data.u_macro
           bbox = (77.5900, 34.9920) - (77.6030, 35.0160) on Layer M4
   route: 3 router violations

All three touch the M4 pins and obstruction of ``g_merge[3]``'s SRAM. The final database, DEF, netlist,
parasitics, the views at SS, TT and FF, the LEF, the GDS and the picture were written from the routed
database with the ECO stage skipped for time, so the routed timing is the router's:

==================================  =========================  ===============
Figure (extracted, final database)  func                       shift
==================================  =========================  ===============
setup SS                            -83.8 ps (TNS -27.0 ns)    +7,079.7 ps
hold SS                             +20.9 ps                   +33.4 ps
setup FF                            +119.1 ps                  +7,249.8 ps
hold FF                             -5.6 ps                    +4.8 ps
insertion SS, min to max            288.7 to 362.4 ps          301.5 to 348.9 ps
hold buffers, share of cell area    6.03%
SLVT share of cells                 15.9%
==================================  =========================  ===============

Diagnosis. The worst setup paths end on the cell lists' link registers (``u_cell_lists.link_next``), as at
global route (-34.1 ps), so the detailed routes cost about 50 ps there. The tree's latest sinks (362.4 ps)
leave the window of 270 to 350 ps. Not run: the ECO stage, which repairs on these parasitics and routes the
three markers' nets again, and the slice's sign-off run.

cta_slice detailed route on floorplan C, and the fill that stopped it
=====================================================================

The slice was rebuilt from synthesis on floorplan C with the constraints of commit ec07075 (40 fF on the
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
routed database before filling. The detailed route was started again from the same global routes; its
result, the ECO stage, the views, the GDS and the sign-off run of the slice were not reached before this
record was written.

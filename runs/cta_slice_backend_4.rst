cta_slice floorplan: the buses over the SRAM row
================================================

The slice's routing overflow of run 2 (6,596 at an adjustment of 0.05) was traced to its floorplan. The
nine SRAMs obstruct M1 to M4 over 33.6 um of the 58.3 um core, so every horizontal wire of the slice has
to pass in the band of about 22 um above them, where M2 and M4 give about 1,050 tracks. Each floorplan
below was judged by a global route of the globally placed database at an adjustment of 0.15
(``flow/common/congestion.tcl``), and by the signal nets that cross vertical cuts of the partition:

.. code-block:: text

   floorplan A   cut 40: 994  anon 512 {ct_data[]} 280 ...   overflow 11007, of it 9522 where the capacity is zero
   floorplan B   cut 40: 479 ... cut 160: 884                overflow 8411, of it 7404 where the capacity is zero
   floorplan C   cut 40: 381 ... cut 140: 627                overflow 219, of it 218 where the capacity is zero

Diagnosis. With the landing bus on the west edge and the egress bus on the east edge, the landing bits
still owed to SRAMs further east and the read bits already taken from SRAMs further west add up to about
576 wires at every cut, next to some 400 of the slice's own nets. The router put the excess over the
SRAMs, where the capacity is zero (floorplan A: the SRAM row inset from the east edge and the egress
register in a column behind its pins). Moving the landing bus to the north edge, each 64-bit slice above
its SRAM (B), relieved the west half only, since the read bits still grew towards the east. Floorplan C
puts the landing bus, the buffer returns and the egress bus on the north edge above their SRAMs, with the
sidebands, requests and egress control above the sideband SRAM. The top carries the two buses over the
slice on M6, where their bits sum to about 576 at any cut against 978 tracks.

Two more causes were found on the way to the route:

- The landing register's clock gate took ``ct_valid && ct_ready`` as its enable. ``ct_valid`` enters at
  640 ps after the mean clock arrival and the gate's clock arrives 131 ps into the cycle, so the check
  missed by 49 ps after the tree and by 161 ps at global route. The enable is now ``ct_ready`` alone: the
  register's contents are read only in the cycle after a valid cell, so loading it on every ready cycle
  changes nothing at the ports (every bench run passes).
- 2,776 of the 5,342 hold buffers sat on scan inputs, since the chains were stitched by location before
  the tree, and neighbours on different leaves differ by up to 50 ps. The tree step now stitches each
  chain again with the flops of one leaf net together (146 to 162 leaf nets a chain). The global route
  step repairs setup and hold again on the routes' parasitics before the detailed router starts.

=============================  =============  =============  =============  =============
Figure                         Run 2          C, first       C, final flow  Change
=============================  =============  =============  =============  =============
overflow, placement probe      not measured   219            219            floorplan
setup SS after the tree        +6.3 ps        -48.7 ps       +6.4 ps        gate enable
hold FF after the tree         +0.7 ps        -2.1 ps        -3.9 ps
hold buffers (share of area)   11.1%          11.15%         5.92%          restitching
scan-input hold buffers        not counted    2,776          145            restitching
overflow after the tree        6,596          0              0              floorplan
setup SS at global route       -552.0 ps      -161.2 ps      -13.5 ps       repair at route
hold FF at global route        -79.3 ps       -29.1 ps       -17.3 ps
=============================  =============  =============  =============  =============

The figures of C come from the working tree on top of a1532f6 (flow, slice and cta_elig RTL changes of
this record). The SS hold and setup at global route rest on the router's estimates; the remaining misses
are taken up by the repair on the routed database.

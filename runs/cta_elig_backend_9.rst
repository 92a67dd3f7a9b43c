cta_elig with the wide AND-OR gates barred
==========================================

Runs 6 to 8 left 17,855 to 23,697 markers after the first pass of detailed routing, and the second pass
removed a sixth of them at most. The first pass was repeated on run 7's global routes (50%, M2 and M3
derated to 0.3 and 0.2) with the router's marker report, and each marker was assigned to the cell under
its centre. Two causes show, and neither is the amount of free area.

Cause
-----

The wide AND-OR gates carry markers wherever they stand. Per instance, against the simple gates of the
same strip:

==============  =========  ================  ==================================
Master          Instances  Markers per cell  Markers per cell, outside x 22-54
==============  =========  ================  ==================================
AO221x1         261        2.65              2.62
OA33x2          667        2.51              2.51
OA22x2          496        2.14              0.80
OA222x2         125        2.12              1.56
AND5x1          176        1.87              0.86
OAI22x1         729        1.61              0.55
AO32x1          195        1.54              1.51
OR5x1           76         1.43              1.22
SDFHx1          2,961      0.88              0.66
AND2x2          1,272      0.07              0.06
NAND2x1         1,796      0.18              0.12
XNOR2x2         1,447      0.20              0.14
INVx1           1,858      0.05              0.03
==============  =========  ================  ==================================

These gates place five to seven inputs on neighbouring M1 columns 54 nm apart, so each pin needs its own
M2 track and the stubs fall inside each other's end-of-line keep-out (M2 keep-outs were 5,103 of the
17,855 markers). The strip used them far more than the slice does: OA33x2 667 against 42, OAI22x1 729
against 48, OA22x2 496 against 47, AO221x1 261 against 147. The seven masters with five or more inputs
held 3,436 markers on 6% of the cells.

The rest gathers where the 32 ports' state is placed, between x = 22 and 54 um. That sixth of the strip
held 8,965 of the 17,855 markers, and most cells there had two to eight times the rate of their master
elsewhere (SDFHx1 1.66 against 0.66, NAND2x1 0.49 against 0.12). The global routes there load the
horizontal layers far beyond the slice's busiest columns (route guides per 0.57 um global-routing cell,
averaged over 10.8 um wide columns of the full height):

==================  =====  =====  =====  =====
Column              M2     M3     M4     M5
==================  =====  =====  =====  =====
cta_elig, x 32-43   13.8   11.2   9.6    3.3
cta_elig, x 76-86   10.8   8.0    5.1    0.2
cta_slice, busiest  8.6    8.9    3.5    3.1
==================  =====  =====  =====  =====

The global router counts tracks and not pin access, so it reported no overflow. The markers there include
the gated port clocks (1,228 markers touch a clock net, BUFx12 3.7 and ICGx1 5.6 per cell).

Fix
---

Synthesis no longer uses the AND-OR gates of five and more inputs (AO221, AO222, AO32, AO322, AO33x,
OA221, OA222, OA33x, AOI221, AND5, OR5), set in the partition's synthesis settings. The mapper rebuilt the
same logic from OA22, OA211, AO22 and OR3 gates for 239 more cells and 15.2 um2 (0.5%), so the outline
(192.996 x 46.44 um) and the pins are unchanged.

Figures
-------

Run 9 repeats run 7's settings (50%, one free site beside each cell, M2 and M3 derated to 0.3 and 0.2)
from the new netlist, on 4 threads:

.. code-block:: text

   route: global overflow 0
   timing: global_route ss setup wns -29.1 tns -530.5 hold wns 14.4 ps
   timing: global_route ff setup wns 120.2 tns 0.0 hold wns -1.8 ps
   M2              191625        106983           55.83%             0 /  0 /  0
   M4              238441        110797           46.47%             0 /  0 /  0

=================================  ==================  ==================
Figure                             Run 7               Run 9
=================================  ==================  ==================
cells at global route (no taps)    25,334              25,688
cell area at global route          3,480.1 um2         3,500.1 um2
utilization with taps and SRAMs    55.4%               55.7%
setup SS, placed                   not recorded        +8.0 ps
setup SS / hold FF, tree           not recorded        -25.3 / -2.1 ps
overflow at global route           0                   0
setup SS at global route           -42.4 ps            -29.1 ps
hold FF at global route            +4.0 ps             -1.8 ps
markers, first pass at 30%         4,422               3,038
markers, first pass                17,855              12,621
M2 keep-outs / shorts, first pass  5,103 / 1,784       3,228 / 1,144
wire after the first pass          215,493 um          207,326 um
markers, second pass               15,118 at half      4,102
=================================  ==================  ==================

The first pass lost 29% of its markers and ran in 32.9 minutes on 4 threads. The second pass removed two
thirds of what was left, against a sixth in run 7 and five sixths in the slice. The third, which rips up
every net again, moved little (3,896 after 51 minutes). The fourth, the first to repair markers only, left
1,200 after 50 minutes, where the slice's took its 1,498 markers down to 190:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1200.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     58      0     46      0
   EOL                  0     47      0     27      0     31      0      6
   Metal Spacing       11     56      0    114      0     50      0      9
   Short                0    112      3     81      2     54      0      8
   eolKeepOut           0    207      0     94      0    165      0     18

Open
----

The detailed route was still running when this record was written (fifth of thirteen passes, about 50
minutes a pass on 4 threads), so the ECO stage, the final database, the views, the GDS, the picture and the
sign-off run have not been made. Whether the last passes bring the strip under 50 markers is open.

Run 9's markers have not been located, since the router writes its report only at the end. The region of
the port state is the likely remainder: its horizontal layers stood near their track count in run 7, and
the gated clocks of the 32 ports, each with its own BUFx12 branches on M4 and M5, add to them there. The
gates with four inputs (OA22x2 and OAI22x1, 1,136 and 708 in the new netlist) stand mostly in that region
and were kept, because the mapper would replace each of them by two or three gates and more local nets.

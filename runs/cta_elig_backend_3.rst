cta_elig global route: M2 in the middle of the partition
========================================================

Global routing of ``cta_elig`` at the route step's adjustment of 0.05, with 3 extra iterations and
congestion allowed, ended with 5,261 overflows although the layers are barely a third used:

.. code-block:: text

   M2              225472        129879           57.60%             6 /  1 / 3440
   M3              295764        130609           44.16%             1 /  4 / 73
   M4              225581         76472           33.90%             7 /  0 / 1733
   M5              212867         14405            6.77%             1 /  3 / 15
   Total           959684        351365           36.61%            15 /  8 / 5261
   timing: global_route ss setup wns -341.6 tns -143054.0 hold wns -25.4 ps

Diagnosis. Summed over 20 x 10 um windows, the overflow lies between x = 40 and 110 um over the whole
height of the partition, where the per-port state and the claim logic are placed, and two thirds of it is
on M2. The router fills M2 first for horizontal wires while M4 has two thirds of its tracks free, so the
overflow is one of layer assignment at the cells' pins rather than of capacity. The low adjustment of
0.05, chosen for the slice's horizontal shortage, makes it worse here. Setup at SS read with the global
routes' parasitics is 220 ps worse than after the tree, from the detours of the overflowing nets.

Next setting to try, at global route first: a graded reserve, about 0.5 on M2, 0.2 on M3 and 0.1 on M4
and M5, which moves horizontal demand from M2 to M4. Not run in this session. The detailed router ran on
this result, and its outcome is in the routed figures.

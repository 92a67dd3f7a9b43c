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

A graded reserve was tried next (0.5 on M2, 0.2 on M3, 0.1 on M4 and M5), and the detailed router was
run on each result with the same 3 extra iterations of global routing before it:

.. code-block:: text

   M2              118054         91224           77.27%             8 /  3 / 6827
   M4              206168        112036           54.34%            19 /  1 / 6062
   Total           760133        351867           46.29%            31 / 20 / 13191
   timing: global_route ss setup wns -319.3 tns -154715.8 hold wns -12.6 ps

=====================  ==============  ===================  ==============  ==============
Reserve                Overflow (GRT)  DRT pass 0 at 40%    Setup SS (GRT)  Hold FF (GRT)
=====================  ==============  ===================  ==============  ==============
0.05 on every layer    5,261           10,721               -341.6 ps       -24.9 ps
0.5, 0.2, 0.1, 0.1     13,191          14,963               -319.3 ps       -32.6 ps
=====================  ==============  ===================  ==============  ==============

The demand moved to M4, which then overflowed as well: the middle of the partition is short of
horizontal tracks on both layers, not only of M2 access. The graded run went on to 30,480 violations at 60% of the first pass before it was stopped. The flat 0.05 stays in the route step. Neither
detailed route was carried to the end in this session (the first pass takes about 25 minutes on 4 to 8
threads, and about 11,000 to 15,000 violations were left for the later passes at 40% of it). The cure lies
in placement: the cell density in the middle third, where the per-port state of 32 ports and the claim
logic meet, is above what M2 and M4 can serve, and the hold and repair cells raised the utilization from
61% to 66%.

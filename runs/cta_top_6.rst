Top level: where global route overflows
=======================================

Global route now runs at most ten passes against congestion and then reports what is left: the layer
table, the overflow by place (the column, a channel or margin, or over a partition) with the nets through
it, and a picture. A database that still overflows is written as ``5_1_grt_overflow.odb`` and the stage
fails, so detailed routing never starts from it. This run repeats runs 3 to 5 on the placed abstracts of
both partitions, copied once into the top's build folder.

The flow now writes the run-time copies of the placed timing views itself (``placed_view.py``). A placed
view carries the whole unbuffered clock and scan enable nets (1.78 pF and 7.3 pF at the slice) and arcs
from an ideal clock. The copy gives both pins 2 fF, sets the clock tree path to the window's 300 ps at SS
and 180 ps at FF, and moves every arc by it (clock to output later, setup earlier, hold later). OpenSTA
takes such arcs as they stand with propagated clocks and removes the tree path on both sides with ideal
clocks, so placement and the tree stages see the same path. Hold repair may now use the RVT delay cells
(``HB1xp67`` to ``HB4xp67``), which the platform's list bars with the other ``*xp*`` cells.

The ten passes took 653 s and left::

    M2   710629   203980   28.70%   3 / 0 /  66
    M4   726592   291938   40.18%   2 / 0 /  49
    M5   706955   284866   40.29%   0 / 1 /   9
    M6   925944   138233   14.93%   3 / 1 / 216
    M7  1422361   527333   37.07%   0 / 3 / 193
    Total                          8 / 6 / 534

    over u_slice0, horizontal     215
    channel or margin, horizontal 103
    over u_slice0, vertical        60
    nets: bf2_rd_data 836, bf3_rd_data 260, bf1_rd_data 39, port buffer nets 3088

The west column was clean after ten passes (M5 9, M3 1). All of the overflow lies over ``u_slice0`` and in
the north margin, on the buffer returns of ``u_slice1`` to ``u_slice3``. Each of their 1,635 input pins got
its port buffer in the north margin, 3.24 um of rows, where the buffers spread sideways. Every return then
ran from its pin down to a buffer some way off, back up, and jogged on M6 over ``u_slice0`` to come down
over its slice, and the port buffers' pins crowded M2 and M4 in the margin. Global placement had also put
555 repeaters on these nets at the middle of their run, which legalisation moved into the nearest
channel. The probe of run 5's database without clock constraints showed the same place (M7 1,168 over
``u_slice0``), so the earlier runs overflowed there too.

=========================================  ==============  ===============
Figure (SS unless noted)                   Runs 2 to 5     This run
=========================================  ==============  ===============
placed setup WNS, ideal clocks             n/a             -165.5 ps
placed overflow (3 passes)                 482             487
taps, spread SS / FF                       10.8 / 10.7 ps  11.1 / 10.9 ps
own tree from its tap                      290 to 384 ps   247 to 346 ps
setup WNS after the tree                   -93.0 ps        -45.9 ps
hold WNS SS / FF after repair              -29.3 ps        +23.7 / -11.5 ps
hold buffers (cap 10%)                     4,249           4,367 (HB4xp67)
standard cells after the tree              n/a             41,721, 7,218 um2
global route overflow (10 passes)          not finished    534
=========================================  ==============  ===============

Hold repair again stopped at its cap, now with 4,359 ``HB4xp67`` cells (445 um2, 6.2% of the cell area)
and 2,168 ingress port delay cells (3.1%). The placed setup figure is ``u_slice3/ct_hungry`` to
``u_slice3/ct_valid``: the slice's driver sees 35 fF of wire, because the station's first buffer stands
183 um up the column, where improve_placement took it beside its own loads, and its clock to output is
335 ps at that load. Stage times on four threads: global placement 669 s, placement 235 s, tree 26 s,
repair after the tree 441 s.

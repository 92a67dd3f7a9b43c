Top level: egress rows, station drivers in the column, channels kept for their own cells
========================================================================================

The top was built again from its synthesized netlist (unchanged RTL, SDC and settings) on the routed
``cta_slice`` of the ECO (final LEF, Liberty and GDS) and on ``cta_elig``'s 46.44 um abstract with its
placed Liberty, copied once into the build folder. The outline is run 11's: 248.292 x 343.980 um,
channels of 7.992 to 7.998 um and a north margin of 16.074 um. Global route came down from run 11's
102,505 to 12,586 in the layer table, all but 500 of it on M6, and the database was set aside, so
detailed routing ran only as a trial.

Egress ports and station drivers
--------------------------------

Each egress port now takes a row of its own, spread evenly over its slice and the channel above it, and
neighbouring bits take rows far apart (a stride of 37 over the 546 ports), so that the jogs from the
north-edge pins down to the rows spread over every stretch of the strip. ``u_slice0`` keeps 393 of its
ports in the north margin and 153 over the slice; ``u_slice1`` to ``u_slice3`` keep 191 in the channel
and 355 over the slice.

The station selects into the slices' ``ct_data`` and ``ct_sb`` pins lose their repeaters (3,906 between
the selects and the pins) and are driven by one ``BUFx12f`` each at the column's east edge. The 2,176
drivers stand on rows spread over the slice and the channel above it (half of ``u_slice0``'s in the
margin, 30% of the others' in the channel), and the nets from the drivers to the pins are held against
repair. Electrical repair buffers the stretch from the select to the driver inside the column.

Global placement had put station selects and FIFO head multiplexers up to 130 um into the channels, and
the station wires ran there and back::

    station2_ct_data_178 driver A (53,134)  <-  _36181_/Y select (98,133), in the channel above u_slice2
    four stations' selects of one bit at (84..86, 133..136), head data from the column at x 15..44

Soft blockages over the channels and the margin keep global placement in the column. Legalisation still
places the return buffers and repeaters and the hold buffers there. Placement then reached -119.7 ps with
ideal clocks against -178.2 ps without the blockages, with the drivers' rows half in the channels. The
run went on with 30% of the rows in the channels (see below), and placement reached -189.5 ps.

The drivers did not stay on their rows. ``improve_placement``, after their first legalisation, moved each
next to its select, wherever the select's bit row is::

    _29910_ (select)                    (24.7, 151.2)
    station3_ct_data_241_drive32855     (25.5, 150.9)    its row lies in u_slice3, y 0 to 70

so the wires still left the column at the bit rows, and the figures below are those of that placement.
Run 13 held the drivers on their rows and did worse at global route.

The global router's view
------------------------

The router counts only half of M6 wherever M5 below is obstructed, which is all of the partitions: M6
is its transition layer under the fat V6 via. Over a strip it gives M6 4 tracks of 8.9 in a 0.57 um
cell with no adjustment, 3 with the old 0.25. It also puts every pin on a partition's edge and on the
die's edge two cells off the edge, into the channel or margin. Probes of one route with no passes
against congestion, on the same placed database where noted::

    Database and settings                               Layer table   M6        Markers
    run 11 placed, run 11 pins, M6 at 0.25               159,714       98,722    31,596
    run 11 placed, run 11 pins, M6 at 0                  110,126       63,892    26,912
    run 11 placed, rows as above, M6 at 0                110,411       76,150    21,316
    this run placed, drivers, no soft blockages           99,922       73,847    38,465
    this run placed, soft blockages                       53,422       46,287     6,018
      the same with ten passes                            54,505       51,636       903
    tree database, M2 at 10% in the channels, M7 at 0     14,266       11,514

The passes clear the two-dimensional overflow but not M6: the router assigned the egress and station
wires in the channels to M6 while M2 at the channels' east ends stayed nearly empty (9 of 140 tracks
used at the east end of the channel above ``u_slice2``, M6 182 of 112). The stage now leaves M2 only 10%
in the channels and the margin east of the column's first 20 um, and M6 and M7 no reserve
(``route_layers.tcl``). What is left overflows in the rows just above each slice's north edge, where the
router puts the pins, and in the die's top rows.

Tried and dropped: the CUGR router (88,751 of wire overflow), less M6 in the pin rows (20,251 and
21,965), rows kept clear of the pin rows (23,858), 0.15 on M2 to M5 (17,949). An adjustment of M4 over
a region left the router with a capacity of 79,810,983 on M4, and a negative adjustment is refused.

Global route
------------

Ten passes, 1,371 s::

    M2              538775        213499           39.63%             2 /  0 / 32
    M4              747031        358828           48.03%             2 /  0 / 241
    M6             1354716        574992           42.44%            11 /  0 / 14008
    M7             2190076        841238           38.41%             0 /  4 / 95
    Total          6550880       2689822           41.06%            15 /  6 / 14392

The repair at global route (20 buffers for slew, 3 for setup, 1,145 cells resized, 28 hold buffers) and
the second route, 2,883 s for the stage::

    M4              747031        361681           48.42%             3 /  0 / 280
    M6             1354716        575100           42.45%            13 /  0 / 12163
    M7             2190076        844741           38.57%             0 /  3 / 98
    Total          6550880       2691301           41.08%            18 /  7 / 12586

=============================================  =====================  =====================
Figure (SS unless noted)                       Run 11                 This run
=============================================  =====================  =====================
placed setup WNS, ideal clocks                  -190.8 ps              -189.5 ps
taps, spread SS / FF                            9.2 / 26.7 ps          9.2 / 26.7 ps
own tree from its tap                           299.8 to 365.0 ps      310.9 to 363.6 ps
setup WNS after the tree                        -234.0 ps              -219.0 ps
hold WNS SS / FF after the tree                 +10.3 / +10.0 ps       +20.4 / +9.9 ps
hold buffers                                    2,093 (2.76%)          1,851 (2.29%)
standard cells                                 41,088, 7,748 um2      41,065, 8,259.6 um2
                                               (tree)                 (global route)
global route, layer table                       102,505                12,586
setup WNS / TNS at global route, before repair  -625.3 ps              -256.9 ps, -149,847 ps
setup WNS / TNS after repair                    not run                -243.7 ps, -122,443 ps
hold WNS SS / FF after repair                   not run                +18.9 / -1.2 ps
=============================================  =====================  =====================

The station path at global route
--------------------------------

Every station misses setup at global route, the selected bits of ``u_slice0`` the most (``ct_sb``
-256.9 ps, ``ct_data`` -219.7 ps with 466 of 512 bits short) and those of ``u_slice3`` the least
(-157.5 ps). The worst path before repair, stage by stage::

    235.4   u_slice0/clk
    470.6   u_slice0/ct_hungry[3]                   the slice's registered output, its own tree included
     33.2   pin buffer BUFx6f
    202.0   grant: AO22, OR4, AND2, OA211, AO32     placed with the FIFO heads' port registers
    376.4   grant fan-out: BUFx2 (29 loads) 97.4,   to the 545 selects along the whole column
            BUFx5 (62 loads) 86.0, BUFx2 (35 loads) 192.9
    119.4   select AO222 and AO21                   at the bit's row
     37.0   driver BUFx12f
    179.6   wire to u_slice0/ct_sb[22]              44.1 fF, 539 ps slew
           -256.9   slack

The grant's fan-out was built by global placement's repair from weak buffers, and no later repair sized
it: the setup repair of the tree and global-route stages works on the worst endpoint only
(``-repair_tns 0``). The wire from the driver, which stood beside its select at the bit's row instead of
on its own row, took 44 to 53 fF on its global route with a slew over 500 ps. Both are the flow's to mend.
The rest is the structure: the grant is combinational from the slice's registered ``ct_hungry`` and
``ct_ready`` through the select into the landing register, so one cycle holds the slice's clock-to-output,
the grant, a fan-out to 545 selects spread over the column's 344 um, the select and a wire back to the
slice, about 700 um in all. The budgets give the top 787 - 268 = 519 ps between the two pins.

A trial of detailed routing on the set-aside database was stopped during pin access, once the drivers'
placement was found. Not run: detailed route, fill, final timing, the merged GDS and its picture in the
flow. Not checked: the own tree's spread against the window of 270 to 350 ps (it ends at 363.6 ps at SS,
as in run 11).

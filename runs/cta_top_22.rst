Top level: each broadcast station's grant logic beside its slice
=================================================================

The build folders of the earlier runs were lost with the machine, so the partitions were built again first
(slice run ``cta_slice_backend_13``, run 12 exactly; ``cta_elig`` run ``cta_elig_backend_16``, run 14's
route). The top's trials below use the slice's routed views of run 13 where they existed and the
partitions' placed views (``placed_view.py``) otherwise; each comparison names its views.

Reading
-------

Run 21's worst setup path (-125.7 ps at SS after its ECO, 417 endpoints) ran from ``u_slice3``'s
``ct_hungry[2]`` to ``u_broadcast3``'s landing register. On the new placement of the committed flow, with
placed views, its cells stand as follows (``3_place.odb``, locations in um)::

    u_slice3_ct_hungry_2_out  BUFx6f   (53.6, 56.2)   the partition output's buffer at the pin
    place20258                BUFx3    (47.8, 238.1)  82 ps of estimated wire
    _32133_ .. _32185_        grant    (41 to 44, 249 to 256)
    place17462                BUFx16f  (40.7, 307.8)  the choice's tree, up the column
    place16706 .. D           select   (38.7, 208.7)

The grant logic of ``u_broadcast3`` stood at y 249 um, 190 um up the column from its slice's pins, where the
input stations' head requests and the 545 selects spread over the column pull it; the hungry bit crossed
the column to it and the choice came back down. The other stations' logic stands off its slice the same
way, less far.

Change
------

``flow/cta_top/bands.tcl``, called from ``global_place.tcl``: each station's own cone (from its registers'
data pins and its clock gate's enable back to registers, ports and partition pins, less what another
station's cone holds) is walked, and the cells that feed at least 512 of the station's registers are its
grant logic: 86 to 90 cells of 10.5 to 10.8 um2 a station, with its pointer, ``ct_valid`` and clock gate.
Before global placement they are set in a box 12 um wide against the slice's west edge, centred on its
``ct_hungry`` and ``ct_ready`` pins, and held (FIRM) while the placer works; then freed for the
legaliser and the repairs. The selects, the landing registers and the trees of the choice are placed
around them.

Trials on the way, each with the same placed views:

- A placement region per station (``dbRegion`` with the cells added to it, no group): global placement
  ignored it (only its top-level region in the log); the figures were those of the committed flow.
- The same with a group and a box of 12 x 44 um: global placement diverged (GPL-0305, each region's
  overflow held at 0.91).
- Drawing the cells into the box after global placement: setup -117.4 ps at placement; with the kept
  tree buffers removed first, -600.0 ps.

Those three trials had a fault of their own: the pattern that was to leave the landing registers out did
not match the database's escaped names (``ct_data\[382\]``), so the 545 landing registers of each station
went into the box with the grant logic (633 cells, 209 um2 a station). Their figures say nothing of the
change as committed, which was tried only after the pattern was mended.

Figures
-------

Placement and global route of the committed flow (``base``) and of the change, both with the placed views
of both partitions, 3 threads:

=============================================  ======================  ======================
Figure (flow's own)                            base                    grant logic seeded
=============================================  ======================  ======================
placement, setup SS                            -2.1 ps                 0.0 ps
  worst through ``u_slice0/ct_hungry``         +1.4 ps                 +24.4 ps
  worst through ``u_slice1/ct_hungry``         +3.2 ps                 +4.1 ps
  worst through ``u_slice2/ct_hungry``         +15.1 ps                +41.3 ps
  worst through ``u_slice3/ct_hungry``         -2.1 ps                 +95.0 ps
global route after repair, setup SS            -8.1 ps, 4 endpoints    -40.9 ps, 8 endpoints
  of them station registers                    3                       0
  TNS                                          -22.6 ps                -94.0 ps
hold FF                                        -6.2 ps                 -1.7 ps
overflow, flow's count (after repair)          583                     564
=============================================  ======================  ======================

With the change, global route's worst endpoints are the slot clock gates of the input stations, from the
ingress port ``ig1_cell_valid`` (``u_input1.g_slot[0].u_slot_gate.u_icg/ENA``, -40.9 ps), whose input
budget counts from the mean clock arrival that the tree gives; no station register misses.

Run 22 proper: the change with the slice's routed views of run 13 and ``cta_elig``'s placed views, 6
threads to global route (``build/flow/cta_top_22``):

=============================================  ======================  ======================
Figure (flow's own, SS setup, FF hold)         Run 21 (routed views)   Run 22
=============================================  ======================  ======================
placement, setup SS                            -7.6 ps                 -0.7 ps
tap spread SS / FF after the tree              13.7 / 30.9 ps          13.6 / 30.9 ps
tree: setup SS after repair                    -71.7 ps                -33.6 ps
global route after repair, setup SS            -55.4 ps                -75.1 ps
  endpoints failing                            115                     12
  TNS                                          -1,105.2 ps             -332.0 ps
  station registers among them                 yes (-39.7 ps)          none
hold FF                                        -7.5 ps                 -4.4 ps
overflow, flow's count / layer table           625 / 932               569 / 937
=============================================  ======================  ======================

Run 22's worst endpoints at global route are buffer returns into ``u_slice3`` (``bf_rd_data[4]``, -75.1
ps; ``bf_rd_sb[2]`` and ``[0]``, -67.0 and -65.3 ps), the longest of the staged returns from the north
margin, then two of ``u_slice2``'s and the input stations' slot clock gates (-22.7 ps).

The vertical overflow over ``u_slice1`` (39 of 569) lies in the gcells at x 244 to 248 um and y 190 to
200 um, the channel under ``u_slice1`` at the east edge: ``eg1_cell_data`` wires going down to the lowest
egress ports (52 of them between y 196 and 203.4 um on M6), east of the last M7 strap pair of the grid
(x 245.8 to 246.4 um). Run 21's detailed route left 70 of its 118 markers at that corner.

Detailed route
--------------

Five bounded passes on 9 threads (46 minutes, beside ``cta_elig``'s last passes, 30.5 GB at its peak):
25,950 / 3,257 / 2,095 / 180 / 137 markers, against run 21's 25,338 ... 175 / 118.

ECO, final timing and sign-off
------------------------------

The stages after the route ran on a later day with both partitions' final views (``cta_elig`` run 16,
whose abstract gives the same top LEF as its placed one, so nothing before the ECO ran again), 4 threads,
15 minutes. The ECO by flavour took setup at SS from -142.2 ps (TNS -15,766.9 ps) to -80.4 ps with 1,666
swaps and none for hold::

    eco: setup round 0, 1084 cells one flavour faster, setup ss -98.8 ps, hold ff -0.5 ps
    eco: setup round 1, 576 cells one flavour faster, setup ss -80.4 ps, hold ff -0.5 ps
    eco: 1666 swaps for setup, 0 for hold

The final timing (now with a list of failing endpoints, ``6_final_MODE_CORNER_setup_endpoints.rpt``) and
the whole sign-off run 4 (``runs/cta_top_signoff_4.txt``, 1 h 17 min on 6 cores) agree: setup -81.6 ps at
SS on 47 endpoints (TNS -878.9 ps), hold -0.36 ps at FF on one input path. The failing endpoints fall in
three groups:

- The buffer returns into ``u_slice3``'s sideband pins (``bf_rd_sb[0]``, -81.6 ps; ``[2]``, -70.1 ps) and
  two data bits. These pins sit in the slice's first 20 um, next to the west column, and the global router
  sent one stage 40 um into the column on M2 to M5 and back (the guide of ``net28831`` runs at x 14 to 17
  um from y 141 to 259 um); that stage took 153.8 ps where a straight M7 run takes about 40.
- 22 slot clock-gate enables of the input stations, worst ``u_input3.g_slot[0].u_slot_gate.u_icg/ENA``
  (-62.7 ps). The port ``ig3_cell_valid`` stands at the die's north-west corner (0, 355.4 um), since the
  valid bits led the west edge's list, and its gate logic at y 250 um drives the gates of every band of
  the column down to y 103 um: four stages of long wire after the 427 ps input budget.
- 22 landing registers of ``u_broadcast2`` and ``u_broadcast3`` (worst ``ct_data[379]``, -36.2 ps): the
  select tree from the grant logic at the slice's height up the column, ending on an AO21x1 with 343 ps
  of slew into a 30.7 fF wire.

=============================================  ======================  ======================
Sign-off figure                                run 3 on run 21         run 4 on run 22
=============================================  ======================  ======================
setup SS, endpoints                            -125.7 ps, 417          -81.6 ps, 47
hold FF                                        met                     -0.36 ps, 1 endpoint
routing check markers                          118                     139 (the router's 137)
shorts (routing) / shorted groups (LVS)        10 / 10                 36 / 5
slews over 0.32 ns at SS                       43                      60
clock slew at TT                               83.5 ps, 6 pins         60.7 ps, 4 pins
port skew, clk at SS                           met                     54.6 ps against 53.3
DRC (drawn windows)                            20 errors               20 (M6.W.3 only)
IR drop VDD / VSS                              4.15% / 3.69%           4.15% / 3.69%
checks passing                                 of seven run            20 of the whole run
=============================================  ======================  ======================

Of the 139 markers, 101 lie at ``u_slice1``'s east end (x 243 to 247 um, y 195 to 200 um) among its
egress wires to the lowest ports, which cross the returns of ``u_slice2`` and ``u_slice3`` there; 19 at
the north edge and 15 at the east edge are port wires 0.05 um from a supply strap, where the layer's
spacing table wants 0.072 um beside a wire wider than 0.033 um (``free_tracks`` in ``pins.tcl`` kept 0.05
um); 4 lie against the strips' west edges on M2. The project's grid model
(``scripts/partition_ir.py``, current along each partition's pin stripes) reads 0.85% VDD and 0.94% VSS
on this layout; the command draws each partition's current at one node tied to its stripes' middles (one
terminal a partition in its voltage list), where its 4.15% lies.

Run 22 is the top's layout of record from here on (``build/flow/cta_top`` links to it for the sign-off
configuration).

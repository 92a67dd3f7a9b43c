Top level: a 28 um north margin and the partitions' halo at 0.3 um
=================================================================

Run 20 takes the top from the floorplan again on 4 threads, in a build folder of its own, with the partitions'
views of run ``cta_top_19``'s sign-off run 2 (slice run ``cta_slice_backend_11``, ``cta_elig`` run
``cta_elig_backend_14`` with its routed timing views in place of its placed ones) and three changes, each
from a reading of run 19:

- The north margin grows from 16 to 28 um, and every egress port of ``u_slice0`` stands in it (72% before).
  In run 19, 479 of the 599 detailed-route markers lay at ``u_slice0``'s north edge (y 324 to 330 um; M7
  297, M6 150, V6 91): the landing data of ``u_slice0`` (545 wires from the west column) and its egress
  wires crossed every cut of the margin on M4 and M6, about 545 at each cut against about 530 tracks of the
  two layers, and the egress wires whose ports stood over the slice turned down on M7 through the buffer
  returns of the slices below. At 28 um the two layers hold about 920 tracks.
- The partitions' PDN halo is 0.3 um, not 0.5. Sign-off run 2 read 30.6% of VSS drop (215 mV) along the
  first row above ``u_slice3``: that rail, 0.54 um from the slice's edge, had via stacks only in the west
  column, 193.8 um short of the east edge.
- ``flow/cta_top/rails.tcl`` stops the floorplan when a rail runs over 11 um (two strap pitches) without a
  via stack. Read on run 19's final database it reports exactly that rail ("VSS rail at y 62.910 um:
  193.8 um without a via from x 54.5 um"); on run 20's floorplan it passes.

=============================================  ======================  ======================
Figure (the flow's own, SS setup, FF hold)     Run 19                  Run 20
=============================================  ======================  ======================
die                                            248.3 x 344.0 um        248.3 x 356.4 um
die area                                       85,407 um2              88,491 um2
rails over 11 um without a via                 1 (found afterwards)    0
tap spread SS / FF after the tree              14.3 / 31.6 ps          31.3 / 38.1 ps
first global route, overflow (layer table)     2,028                   1,259
after repair, overflow (layer table)           2,186                   1,220
  in the flow's own count                      1,903                   893
  of it in the channels and margin, horizontal 1,148                   294
after repair, setup SS / hold FF               -128.4 / -5.1 ps        -249.3 / -2.4 ps
=============================================  ======================  ======================

The margin's and channels' horizontal overflow falls to a quarter. Setup at global route is worse: the
worst endpoints are again the buffer returns into the slices (``u_slice3/bf_rd_sb[17]`` -249.3 ps,
``u_slice0/bf_rd_sb[17]`` -205.9 ps, ``u_slice0/bf_rd_data[3]`` -201.8 ps), whose wires run 12 um further
from the north edge, and the station registers of ``u_broadcast3`` (-118.4 ps). The tap spread grows with
``cta_elig``'s routed view, whose clock pin arrives 20 ps before the slices' (244.8 against 274.8 ps at
SS after the H-tree), which the tree step's padding does not take up; flat timing of run 19 read a tap
spread of 39.9 ps at SS.

The worst path's report shows where the time goes::

    587.00 1169.61 v input external delay
    340.68 1510.30 v bf3_rd_sb[17] (in)
    142.75 1653.04 v wire4919/Y (BUFx12f_ASAP7_75t_R)
      0.26 1653.30 v u_slice3/bf_rd_sb[17] (cta_slice)
           -249.30   slack (VIOLATED)

The port drives the whole wire from the north edge down to its buffer in the channel above ``u_slice3``
(340.7 ps), because ``place.tcl`` moves the port buffers of ``u_slice1`` to ``u_slice3`` into those
channels so that the wires come down on M7 in one straight run. A buffer at the north edge for each such
port, with repeaters in the channels on the way, is the change for the next run.

Not run: the detailed route. The global route still overflows (893) and setup misses by 249 ps, so the
run stops here by the rule of routing only a nearly closed global route; the flow's changes are committed
for the next top run. Stage times on 4 threads: placement 6 minutes, tree and its repair 55 minutes
(hold repair 3,094 s), global route and its repair 29 minutes.

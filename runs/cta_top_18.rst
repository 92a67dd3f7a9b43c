Top level: run 17b again, and the placed abstracts' obstructions
================================================================

Run 18 takes the top of run 17b (the same commit and flow) through global route again on the current
machine, on 3 threads, against the placed abstracts of this build's partitions (slice run 11, ``cta_elig``
run 14, whose placements repeat runs 9b and 12). The figures read from its reports repeat run 17b's:
global route overflow 1,511 after repair (1,173 in the flow's own count), setup -141.9 ps at SS
(``u_slice1/bf_rd_data[32]``, 20 endpoints) and hold -13.1 ps at FF (7 endpoints).

Its bounded detailed route (5 passes, 4 threads) was started twice beside the partitions' detailed routes
and killed twice by the kernel for want of memory while it assigned tracks, at 13.6 GB and at 24.8 GB
(the slice's router had grown to 25 GB in its later passes, ``cta_elig``'s held 8.5 GB)::

    Out of memory: Killed process 13030 (openroad.bin) total-vm:25275736kB, anon-rss:24785132kB ... oom_score_adj:1000

The top's route runs with ``oom_score_adj`` 1000, so that the kernel takes it and not a partition's.

The placed abstracts' obstructions
----------------------------------

Once the slice was routed, its routed abstract differed from the placed one only in its obstructions:
the placed abstract obstructs M1 to M5 from y = 2.137 um and up to x = 191.916 um (where the rows
end), the routed one from y = 0.043 um and up to x = 192.803 um (where fill and wires end), in a
192.996 x 62.37 um outline::

    <      RECT  0 2.137 191.916 62.37 ;
    >      RECT  0 0.043 192.803 62.37 ;

A top routed against the placed abstract may therefore draw M1 to M5 wires in the bottom 2.1 um of each
slice, over the slice's own shapes, and the routed abstract would start the top's floorplan again. The
top now reads a run-time copy of each abstract whose obstructions cover the whole outline
(``flow/cta_top/abstract_lef.py``): the placed and routed copies of the slice are then identical, and
the top's channels are as wide as the floorplan draws them (8 um) and no wider. Run 18's route was
stopped for this; run 19 starts again from the floorplan with the widened copies.

cta_elig: a taller strip, stopped at global route
=================================================

Run 20 tried the next step that run 19 named for the strip's east-west traffic: a core 23 rows taller
(51.84 um against 45.63 um, 44.0% utilization, die 192.996 x 56.16 um), everything else as in run 19
(RTL of ``1edcce6``, the flow of commit ``cc6206a`` with ``frozen_core_height 51.84`` in the level's
settings; ``make BACKEND_THREADS=6 PARTITION_THREADS=6 ECO_NEW_CELLS=0 cta_elig cta_elig-global-route``).

==================================  ==========================================================
Stage                               Run 20 (run 19)
==================================  ==========================================================
placement                           the placer set a uniform density of 0.62 (0.56 asked, "too
                                    low for the available free area") and then 0.60; cells at
                                    40 to 55% in 5.4 um tiles (55 to 75% in run 19); setup
                                    +4.4 ps SS after repair
global route, first                 did not end: after an hour it was still in its rounds of
                                    40 rip-up passes, each round taking the non-default rule
                                    off one more clock net (GRT-0273); stopped
global route, diagnosis             the same placement with the clock nets' rules taken off
                                    and five passes: overflow 1,236, M2 68.9% and M4 57.6% of
                                    the guides (64.5% and 54.9% in run 19's final global route),
                                    953 of the overflowing gcells at x 130 to 140 um, the west
                                    side of the first SRAM, many of them at zero horizontal
                                    capacity, and from y 0 to 50 um
==================================  ==========================================================

The taller core added 15% of M2 and 20% of M4 capacity, but the placer spread the cells over the whole
strip, the horizontal demand grew by 38% on M2 and 26% on M4, and the first SRAM's west channel, which
the queue of pipeline 0 reaches from the claim logic, no longer fitted. The level keeps run 19's layout
and settings; the outline change was not kept. Cutting the strip's east-west demand where it arises
(the ports' state at x 20 to 50 um, fed by the notice pins in the first 40 um of the north and south
edges and by the west pins) is left as the next step.

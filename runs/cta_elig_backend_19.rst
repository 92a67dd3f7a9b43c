cta_elig: room above the SRAMs for cells, bounded route
=======================================================

Run 19 builds ``cta_elig`` from the RTL of commit ``1edcce6`` (unchanged since), with the band kept free
above the SRAMs cut to the 6.48 um that the queues' wires need (commit ``bd59d8b``). Placement and the
tree ran with ``make BACKEND_THREADS=6 PARTITION_THREADS=6 ECO_NEW_CELLS=0 cta_elig cta_elig-global-route``.
The first detailed route on 6 threads reached 18,501 and 8,231 markers in two passes and was stopped; the
run went on with ``BACKEND_THREADS=9 DROUTE_END_ITER=5`` (``cta_elig-backend cta_elig-picture``), which
routes globally again (the same figures) and bounds the detailed route at five passes, so that the level
has a final layout, views and a sign-off run within the session (``DROUTE_END_ITER=5`` is six passes,
counted from 0). The detailed route's passes gave the
same markers on 9 threads as on 6.

==================================  ==========================================================
Stage                               Run 19 (run 18, the strip above the SRAMs kept free)
==================================  ==========================================================
placement                           the placer reads 72.7% of the free area, target 0.73
                                    (77.8%, 0.78); setup +9.2 ps SS, hold -0.1 ps FF after
                                    repair
tree, after repair                  setup +0.3 ps SS, hold +9.7 ps FF (-2.8, +8.9)
global route, after repair          setup -35.4 ps SS, TNS -551.7 ps, hold +6.7 ps FF, no
                                    overflow (-69.3); M2 64.5%, M4 54.9% of the guides
detailed route, markers by pass     18,501 / 8,231 / 7,363 / 2,855 / 2,148 / 1,794, bounded
                                    (19,846 / 8,534 / 8,686 / 4,082 / 2,882 / 2,364)
ECO                                 733 flavour swaps in three rounds (-63.2 to +8.2 ps at SS on
                                    the routed database); new cells left out; 29 pins over their
                                    slew limit; hold endpoints under 6 ps: 2 in func, 37 in shift
final, func                         setup +8.2 ps SS, hold +5.0 ps FF
final, shift                        hold -5.8 ps FF
hold buffers                        464 cells, 47.36 of 3,917.21 um2, 1.21%
                                    (``scripts/hold_buffer_share.py``)
==================================  ==========================================================

The markers are end-of-line keep-outs on M2 and M4 first (1,566 and 1,109 after the second pass), then
M3 spacing (801) and shorts on M2 and M4 (765 and 545). The strip's east-west wires have only M2 and M4
below the top's M6, and the global route loads them to 64.5% and 54.9% against M3's 46.5% and M5's 11.5%.

The last pass left 1,794 markers: end-of-line keep-outs (270 on M2, 190 on M3, 236 on M4), shorts (237 on
M2, 116 on M3, 85 on M4) and M3 spacing (162). The detailed route took 2 h 52 min on 9 threads beside the
slice's route on 6. Each pass gave fewer markers than run 18's, but the route is not near the end: the
strip's east-west traffic on M2 and M4 is the limit to work on next (a taller strip, or M6 for the
partition where the top leaves it free).

cta_elig: run 14 built again from the committed files on a new machine
=======================================================================

Run 16 takes ``cta_elig`` from synthesis to its final views, GDS and picture with the committed flow
(``make BACKEND_THREADS=6 PARTITION_THREADS=6 ECO_NEW_CELLS=0 cta_elig cta_elig-global-route``, then
``cta_elig-backend cta_elig-picture``, commit ``9dde930``), on 6 threads, beside the slice's run 13. The
level now keeps its ECO to flavour swaps by its own setting (``cta_elig_ECO_NEW_CELLS = 0`` in
``flow/backend.mk``), as run 14 was made.

Every figure is run 14's:

=============================================  ==========================================
Stage                                          Run 16 (run 14 the same)
=============================================  ==========================================
global route, after repair                     setup -34.9 ps SS, hold +2.5 ps FF, no overflow
detailed route, markers by pass                12,904 / 4,366 / 4,020 / 1,497 / 768 / 682 / 539 /
                                               450 / 410 / 289 / 185 / 120 / 120 / 107 / 68 / 68 / 6
ECO                                            flavour swaps alone; no hold swap; 6 hold endpoints
                                               under the 6 ps margin in func, 4 in shift, all met
final, func                                    setup +8.9 ps SS, hold +1.4 ps FF
final, shift                                   hold +1.4 ps FF
=============================================  ==========================================

Elapsed, from the stages' own timers: place 179 s, tree 96 s, global route 125 s, detailed route 12,539 s
(run 14: 14,003 s on the previous machine), ECO 116 s, final timing and views 134 s; 3 h 58 min from the
start of synthesis to the picture (06:59 to 10:57). The detailed route is 88% of it; its last eleven
passes work the ports' state region, where the placement packs the port registers and their logic
(5.4 um tiles at the west end hold 55 to 88% cell area against the level's 50%; the placer's target of 0.56
was raised to 0.77 by the placer itself, GPL-0302, since the free area left by the SRAMs and their
keep-outs is 69% filled).

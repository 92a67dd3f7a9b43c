cta_elig: the first layout of the repaired RTL
==============================================

Run 18 builds ``cta_elig`` from the RTL of commit ``1edcce6``, in which the queue holds the descriptor and
the candidate forms its speed check, merge need and rate in every claim cycle (``make BACKEND_THREADS=6
PARTITION_THREADS=6 ECO_NEW_CELLS=0 cta_elig cta_elig-global-route``, then ``cta_elig-backend``), on 6
threads beside the slice's run 15 and a top experiment.

Synthesis gives 28,020 cells and 3,412.1 um2 of cells (about 1,800 cells more than run 17's RTL), so the
outline at 50% grows to a core of 190.836 x 45.63 um and a die of 192.996 x 49.95 um (46.44 um tall
before). The first global route stopped on overflow::

    M2   209215   120381   57.54%   1 / 0 / 1
    M4   258494   131959   51.05%   1 / 0 / 5
    route: global overflow 3

Three spots of one track each: x 22.8, y 48.45 among the north pins' wires (``dn_len``, ``dn_port``), and
x 33.6 at y 39.3 and y 7.4 among the port state. The router had stopped after its cap of 10 rip-up passes.
The same database routed with 40 passes had no overflow (99 s), so the partitions' global route now runs
40 passes (commit ``7a308f7``), and the run went on from global route.

==================================  ==========================================================
Stage                               Run 18 (run 14, the RTL before the repair)
==================================  ==========================================================
tree, after repair                  setup -2.8 ps SS, hold +8.9 ps FF
global route, after repair          setup -69.3 ps SS (-29.1), TNS -1,562.6 ps, no overflow
detailed route, markers by pass     19,846 / 8,534 / 8,686 / 4,082 ... (12,904 after the first,
                                    768 after the fifth)
==================================  ==========================================================

The worst setup paths at global route run from the descriptor input register ``desc_q`` through the queue
head's bypass and the terms into ``merge_base`` (-69.3 ps at ``g_pipeline[2]``), with a BUFx3 driving 19
fF for 193 ps on the way, and into the order unit's ``need_q``; the ECO by flavour after the route is
expected to take part of it. The detailed route converges far more slowly than run 14's and had not ended
when this record was written, so the run has no final layout, timing or sign-off yet.

Slice: the first layout of the repaired RTL
===========================================

Run 15 builds the slice from the RTL of commit ``24656ed`` (release by urgency at the allowance cap, the
prefetch limit behind an open cut-through packet, the in-step lead) with the flow of commit ``7a308f7``, in
which the ECO places as many hold delay cells as an endpoint's setup allows (``make BACKEND_THREADS=6
PARTITION_THREADS=6 cta_slice-backend cta_slice-picture``, 6 threads, beside ``cta_elig``'s run 18).

Synthesis gives 27,102 cells and 3,753.9 um2, and the outline stays the frozen one (core 190.836 x 58.05
um, 56.7%).

==================================  ==========================================================
Stage                               Run 15 (run 14, the RTL before the repair)
==================================  ==========================================================
placement, after repair             setup +17.3 ps SS, hold -0.3 ps FF (+24.9, -0.3)
tree, after repair                  setup -4.2 ps SS, hold +3.2 ps FF (+2.1, +7.4)
global route, after repair          setup -66.7 ps SS, TNS -2,614.1 ps, hold -29.5 ps FF, no
                                    overflow (-38.1, -1.6)
detailed route, markers by pass     19,210 / 6,511 ... (12,327 / 3,536 / 3,136 / 359 ...)
==================================  ==========================================================

The worst setup endpoints at global route are the prefetcher's ``pending`` counts (-65.8 ps), behind the
new subtraction of the port's cells in the merge buffer in front of the prefetch rotation, and the release
scheduler's ``request`` registers (-51.7 ps); hold misses at FF are the notice length registers (-25.8 ps),
which the ECO's delay cells mend. The detailed route starts from more markers than run 14's and had not
ended when this record was written, so the run has no final layout, timing or sign-off yet.

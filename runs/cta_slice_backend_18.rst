Slice: the repaired RTL in a taller core
========================================

Run 18 builds the slice from the RTL of commit ``1eca91e`` with the core 14 rows taller than the freeze's,
61.83 um (die 192.996 x 66.15 um; commit ``9da7210``), with ``make BACKEND_THREADS=6 PARTITION_THREADS=6
cta_slice cta_slice-global-route`` and then ``cta_slice-backend cta_slice-picture``, 6 threads, beside
``cta_elig``'s run 19 on 9 threads.

==================================  ==========================================================
Stage                               Run 18 (run 17, the freeze's outline)
==================================  ==========================================================
floorplan                           54.5% over the core (57.0%)
placement                           the placer reads 77.8% of the free area, target 0.78
                                    (86.3%, 0.87); setup -11.8 ps SS, hold -0.3 ps FF after
                                    repair
tree, after repair                  setup -5.1 ps SS, hold -0.9 ps FF (-14.4, -3.0)
global route, after repair          setup -36.6 ps SS, TNS -939.1 ps, hold -7.7 ps FF, no
                                    overflow (-51.6, -22.8)
detailed route, markers by pass     15,595 / 2,815 / 2,350 / 361 / 128 / 85 / 74 / 74 / 11 /
                                    11 / 11 / 10 / 10 ... (run 17: 24,408 / 10,023 / 9,261)
==================================  ==========================================================

The worst setup endpoints at global route are the release scheduler's ``request`` and ``late`` registers
(-36.6 and -30.6 ps), behind the allowance levels and groups. The detailed route was in its fourteenth
pass when this record was written, the first pass taking 36 minutes and the later ones a few each.

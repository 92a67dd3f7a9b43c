Slice: the repaired RTL in the freeze's outline, stopped in detailed route
==========================================================================

Run 17 builds the slice from the RTL of commit ``1eca91e`` (late ports last, two returns behind an own
cut-through packet, in step for short packets) in the outline of the RTL freeze (core 190.836 x 58.05
um), with ``make BACKEND_THREADS=6 PARTITION_THREADS=6 cta_slice cta_slice-global-route`` and then
``cta_slice-backend``, 6 threads, beside ``cta_elig``'s run 19 and the top's run 27.

==================================  ==========================================================
Stage                               Run 17 (run 14, the RTL of ``3edb7df``)
==================================  ==========================================================
synthesis                           28,227 cells, 3,899.3 um2, 6,306 flops
placement                           the placer reads 86.3% of the free area (GPL-0019) and
                                    raises its target from 0.62 to 0.87 (GPL-0302)
tree, after repair                  setup -14.4 ps SS, hold -3.0 ps FF
global route, after repair          setup -51.6 ps SS, TNS -1,745.0 ps, hold -22.8 ps FF, no
                                    overflow (-38.1, -1.6)
detailed route, markers by pass     24,408 / 10,023 / 9,261, stopped (12,327 / 3,536 / 3,136 /
                                    359 ... 2)
==================================  ==========================================================

The markers after the third pass are end-of-line keep-outs and shorts on M2 and M4 (1,602 and 1,581
keep-outs, 597 and 791 shorts) and M3 spacing (777). The placement explains them: in 5.4 um tiles the two
rows of tiles under the north edge (y 48.6 to 59.4 um), where the egress, buffer and station pins pull the
port registers, hold 90 to 102% cell area along the whole strip, and the row below 66 to 73%, while the
SRAM rows' gaps hold 20 to 35%. The repairs since the freeze added about 2,100 cells (26,151 at the
freeze), and the outline that the freeze's netlist gave no longer leaves the logic band room to route.
The worst setup endpoint at global route is the release scheduler's ``request[3]``, from the ``speed``
register through the allowance levels and groups, with its last gate driving 15 fF over a long wire.

The route was stopped after its third pass, since it had converged far more slowly than run 14's, to free
its threads for ``cta_elig``'s bounded route; run 18 takes the same RTL in a taller outline.

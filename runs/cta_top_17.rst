Top level: the registered station laid out, a denser grid and egress port buffers
===================================================================================

This run takes the top from synthesis through global route on the current RTL (the station's output
register and the acknowledge synchronizer's reset), against the placed abstracts of this build's
partitions (the slice flow of run ``cta_slice_backend_9``, ``cta_elig`` of run 12; their placement and
global route repeat those runs' figures exactly), on 3 and then 4 threads. Run 17a had the committed
grid and flow of commit ``c9a87e5`` with the egress port buffers; run 17b has this commit's.

The tree step's stall
---------------------

Run 16 had spent 80 minutes on one thread in the tree step's first slack report, inside the timing
engine's search for clock-gating checks that it infers on plain gates (``GatedClk::isGatedClkEnable``).
The top's clock gates are integrated cells, whose enable checks come from their Liberty, so the layout
sessions now set ``sta_gated_clock_checks_enabled`` to 0. The report then takes seconds, and the whole
tree step 326 s (run 17a). The sign-off command's own timing keeps its checks.

Power grid
----------

The sign-off run 1 read a static drop of 6.8% at ``u_slice3``. ``analyze_power_grid`` on the floorplan,
with 75.7 mW set on each slice, gives 5.05% at the same point with every M7 node a source, and its
network ties each partition to the middle of each of its 36 pin stripes through one node, so a
partition's whole current enters at the stripes' middles. ``scripts/partition_ir.py`` solves the M5 to M7
grid from the source points with each partition's current spread along its pins (75.7 mW a slice and a
stand-in of 30 mW for ``cta_elig``, TT supply 0.7 V). Straps by layer, on the floorplan of this run:

==============================================  ==========  ==========
M6 and M7 straps (width 0.288 um unless noted)  VDD worst   VSS worst
==============================================  ==========  ==========
10.8 um pitch (committed grid)                  3.58%       3.54%
M7 at 5.4 um                                    2.17%       --
M6 at 5.4 um                                    1.77%       1.93%
both at 5.4 um (this run)                       0.85%       0.94%
both at 5.4 um, M7 0.416 um wide                0.71%       0.79%
==============================================  ==========  ==========

The worst points with straps at 10.8 um lie on each partition's east-most pin stripe, which stands
east of the last M7 strap of its net and is fed through M6 alone. Both layers now run at 5.4 um, which
keeps 88% of each free for the signal wires; the partitions' own drop (0.2% in their sign-off runs, on
ideal supplies at their pins) comes on top, within the 2% per rail of the requirements. The model leaves
out the top's own cells and its layers below M5.

Egress port buffers
-------------------

Each of the 2,180 egress outputs keeps the port buffer that ``buffer_ports`` gives it, moved into the
channel above its slice pin (``place.tcl``). In run 17a ``improve_placement`` took 1,959 of them back to
their ports on the east edge, where each slice pin drove the whole 190 um wire itself, and the global
route read -128.1 ps at ``eg2_cell_sb[17]``. The buffers are now held (FIRM) once legal, and in run 17b
all 2,180 stand within 5 um of their pins.

Global route
------------

============================================  ======================  ======================
Figure (the flow's own, SS setup, FF hold)    Run 17a                 Run 17b
============================================  ======================  ======================
placed setup WNS, ideal clocks                -168.3 ps               -2.7 ps
tree: setup SS / hold FF after repair         -65.1 / +9.5 ps         -9.0 / +9.6 ps
tree: tap spread SS / FF                      9.7 / 26.4 ps           9.6 / 26.3 ps
first global route, overflow (layer table)    2,695                   1,445
after repair, setup SS / hold FF              -188.6 / -17.4 ps       -141.9 / -13.1 ps
after repair, overflow (layer table)          2,758                   1,511
  of it M2 / M4 / M6 / M7                     --                      210 / 488 / 441 / 340
stage time                                    2,494 s                 1,804 s
============================================  ======================  ======================

Run 14 (the committed flow of its day) had left 15,021 after repair. Most of what is left is in the
channels and the north margin, horizontal (871 of 1,173 in the flow's own count), on the landing data
(``ct_data``) and repair buffers. After repair the 20 endpoints short at SS are buffer returns into
``u_slice1`` (-141.9 ps at ``bf_rd_data[32]``), two buffer requests and an egress sideband output, and
station registers of ``u_broadcast0``; 7 hold endpoints are short at FF (-13.1 ps). The stage now keeps
a database with overflow when ``TOP_GRT_ALLOW_OVERFLOW = 1`` is given, for a bounded detailed route.

Scan shift of the assembled design
----------------------------------

``scripts/scan_shift.py cta_top`` on the netlists of run 17a's placement, the slice's and ``cta_elig``'s
placement: 25 of 25 chains traced, 38,967 scan flops clocked by ``clk`` and ``hclk``, and every chain
returns its pattern (71 s)::

    scan_shift: cta_top has 38967 scan flops, 38967 of them in 25 of 25 chains traced, clocked by clk, hclk
    scan_shift: pass chain 0: 1529 flops, inverting, 1530 bits out as shifted in, 1658 cells simulated
    scan_shift: pass chain 20: 2857 flops, inverting, 2858 bits out as shifted in, 3083 cells simulated
    scan_shift: pass chain 24: 74 flops, non-inverting, 75 bits out as shifted in, 104 cells simulated

Not run: the scan shift on routed netlists.

Detailed route
--------------

A bounded detailed route of run 17b's global route (``TOP_GRT_ALLOW_OVERFLOW = 1``,
``TOP_DROUTE_END_ITER = 2``, 6 threads), started beside the ECO stages of both partitions, was killed by
the kernel for want of memory (exit status 137) before its first pass ended; run 15's route had peaked at
26 GB. The top was not routed in this run. Run 18 takes the same flow on the next machine.

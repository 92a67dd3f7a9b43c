cta_elig clock tree: the candidate clock gates
=============================================

The first clock tree of ``cta_elig`` was built on the placed database with BUFx12_ASAP7_75t_L on M4 and
M5, the SRAM clock pins taken off the net before the tree and hung on the register tree after it. The
insertion came out at 276.6 to 346.4 ps at SS (mean 308.2, no root padding needed) and 160.5 to 204.1 ps
at FF. With the SDC read again against the tree, setup fell from -6.9 ps after placement to -166.1 ps:

.. code-block:: text

   g_pipeline[1].u_candidate.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1102.71 1268.76 -166.05 (VIOLATED)
   g_pipeline[2].u_candidate.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1116.97 1262.11 -145.14 (VIOLATED)
   g_pipeline[0].u_candidate.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1102.16 1220.41 -118.25 (VIOLATED)
   g_pipeline[3].u_candidate.u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1111.40 1221.44 -110.04 (VIOLATED)

Diagnosis. The four worst endpoints are the clock-gating checks of the candidate registers. The gate's
enable is ``take = ~cand_valid | decided``, so it ends the whole claim decision of the cycle: the path
starts at ``u_order.g_candidate[0].g_other[1].g_pair.slice_q``, runs through 20 cells (15 logic levels and
5 repair buffers, 940 ps at SS) and ends on the ICG's ENA with a slew of 181 ps, which costs 87 ps of
setup time. The tree balances the 67 gated flops against the free ones, so the ICG's clock pin is reached
at 155 ps while the launching flop sees 326 ps. The check therefore loses about 170 ps that the ideal
clock of placement did not show.

Fixes tried in the tree step. Sizing the four ICGs up to ICGx4 left the tree and the slack unchanged
(-172.4 ps), because the builder still balanced the gated branches. Building only the root net
(``-clk_nets clk``) left the gated branches unbuffered, and the skew rose to 230 ps with setup at
-274.1 ps. Repair with the default tree brought the gates to about -88 ps within 150 moves and then
stalled there.

==================================  ============  ============  =====================
Tree                                Setup SS      Skew SS       Gate endpoints
==================================  ============  ============  =====================
default                             -166.1 ps     69.7 ps       -166 to -110 ps
ICGs sized to x4                    -172.4 ps     65.8 ps       -172 to -113 ps
root net only                       -274.1 ps     230.3 ps      -259 to -147 ps
default, 150 repair moves           -88.2 ps      69.7 ps       about -88 ps
==================================  ============  ============  =====================

The cause is in the RTL of ``elig_candidate``: a clock gate whose enable is the claim stage's decision
has a cycle less the gated branch's insertion. A recirculating data enable on the candidate register, or
an enable that is known a cycle earlier, would remove the check. Not run: a tree with a useful skew on the
four gates, which can win at most the 40 ps left in the insertion window before the gated flops leave it.

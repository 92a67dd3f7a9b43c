cta_elig floorplan and claim stage: SRAMs at the east end
=========================================================

The overflow of runs 3 to 5 (5,261 and more, between x = 40 and 110 um) had the same cause as the slice's.
The four queue SRAMs are 28 um tall in a core of 36 to 37.5 um, and they stood spread over the west half of
the strip, so each was a wall with only a band of about 7 um above it. The per-port state and the claim
logic, which talk to every queue and to each other, were cut into compartments by those walls.

Fix. The SRAMs stand side by side at the east end of the strip, which has no pins, each with its queue's
logic in the pin gap west of it, so the claim logic keeps 130 um of the strip without a wall. The queues
west of the last one reach the claim logic through the band above the SRAMs west of them, about 55 wires
each; a soft blockage keeps global placement out of that band. A hard blockage there failed the placement
check on the taps standing in it (DPL-0004 on 21 taps and end caps), and was replaced by the soft one.

The claim stage was reworked at the same time (commit 912e2b1): the candidate clock gate, whose enable was
the claim decision, became a recirculating register, and the room tests read bases and pair operands
registered a cycle ahead. The gate's check is gone; the worst paths are now the queue's bypass into the
candidate's bases, from the pin gaps to the claim logic.

Global routing of the first repair after the tree stopped with an internal error of the incremental router:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (137, 40) usage=65535 limit=2600

The global route step now repairs on the first routes' parasitics and routes the whole design again after
the repair, instead of routing the changed nets incrementally.

==============================  ==============  ==============  ==============
Figure                          Run 2 / 3       East SRAMs      Change
==============================  ==============  ==============  ==============
placed setup SS                 -51.5 ps        +7.5 ps         floorplan, RTL
setup SS after the tree         -120.9 ps       +1.5 ps         RTL
hold FF after the tree          -1.7 ps         +1.4 ps         control inputs' minimum delay
overflow after the tree         5,261           0               floorplan
setup SS at global route        -341.6 ps       -57.7 ps        floorplan, repair at route
hold FF at global route         -25.4 ps        -3.2 ps
==============================  ==============  ==============  ==============

The placement probe of the east-SRAM floorplan (global route of the placed database at an adjustment of
0.15) found no overflow with the netlist before the claim-stage rework as well. After the tree, without
the soft blockage, global routing left 240 overflows over the first SRAM, where the three eastern queues'
wires cross; the blockage removed them.

Detailed routing (4 threads) was stopped in its third pass, 68 minutes in. Its first pass left 23,697
markers and its second 20,998, against 11,866 and 1,919 for the slice at the same points:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23697.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Metal Spacing      162    739      0   1317      0    798      0     88
   Short                0   2994    111    903     22    864     26     78
   eolKeepOut           0   6264      0   1548      0   1768      0    180

Diagnosis. With the SRAMs, their pin gaps and the band kept free, the claim logic and the per-port state
have about 130 x 37.5 um, and the cells after repair fill about two thirds of it, against about half in
the slice's band. The markers are mostly at pin access on M1 and M2 (spacing, end-of-line keep-outs and
shorts), where the cells stand too close for the router's access points. The global router, which sees
tracks and not access points, reported no overflow. The next run keeps cells out of less of the strip
and spreads them: the band above the eastern queues only, a lower placement density with padding on the
wide cells, or routability-driven placement. ``cta_elig`` has no routed layout in this session, so neither
its GDS, its final views nor its sign-off run exist.

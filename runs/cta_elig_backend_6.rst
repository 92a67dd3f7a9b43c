cta_elig floorplan and claim stage: SRAMs at the east end
========================================================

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

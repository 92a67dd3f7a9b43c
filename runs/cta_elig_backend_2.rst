cta_elig clock tree and repair on the placed database
=====================================================

The clock tree step ran on the ``cta_elig`` placement that reads -51.5 ps at SS with ideal clocks. It
buffers ``scan_en`` first (the functional case analysis hides its 2,760 loads from the resizer, and the
placed database carried a 27 ns slew on it), builds the tree, gives each SRAM a leaf buffer of its own
and repairs setup, hold with ``scan_en`` free, and setup again. It took 56 minutes, most of them in the
two setup repairs, which stalled on the same endpoints:

.. code-block:: text

   clock: cts ss insertion min 277.8 mean 307.1 max 351.1 skew 73.3 ps over 2707 sinks
   clock: cts ff insertion min 165.1 mean 181.2 max 208.3 skew 43.2 ps over 2707 sinks
   timing: cts ss setup wns -120.9 tns -20853.8 hold wns 14.3 ps
   timing: cts ff setup wns 111.1 tns 0.0 hold wns -1.7 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.

Diagnosis. Two groups remain at SS, both in the claim stage (E3 of the decision pipeline):

- the candidate clock gates, as in the first run: ``u_order.g_candidate[0].g_other[3].g_pair.slice_q`` to
  ``g_pipeline[3].u_candidate.u_gate.u_icg`` (ENA), launched at 326 ps and checked at the gate's clock of
  139 ps, -118.9 ps;
- the decision and queue registers: ``g_pipeline[0].u_candidate.cand_slice[0]`` to
  ``g_decision[2].data_q[10]``, 35 cells (6 of them repair buffers) and 1,085 ps of data, -112.4 ps, with
  ``g_pipeline[0].u_queue.stage_tail[0]`` and ``stage_count[0]`` near -100 ps.

After placement the second group sat near -51 ps. The tree adds about 30 ps (the candidate flops are
gated and arrive at 296 ps, the decision register at 266 ps), and the repair cannot shorten a path whose
cells are already sized. Both are causes in the RTL: the claim stage reads, resolves, sets and decides in
one cycle, and the same decision gates the candidate register's clock. Hold at FF misses by 1.7 ps on
three configuration input registers (``eg_speed_q``, ``bst_queued_q``), the ports' zero minimum delay
against the mean arrival.

====================  ==============  ==============  ==============  ==============
Point                 Setup SS        Hold FF         Insertion SS    Cells
====================  ==============  ==============  ==============  ==============
placed (ideal)        -51.5 ps        -10.0 ps        (ideal)         not recorded
tree, before repair   -271.3 ps       -53.1 ps        293.5-351.2 ps  not recorded
after repair          -120.9 ps       -1.7 ps         277.8-351.1 ps  26,759
====================  ==============  ==============  ==============  ==============

Cell area after the step is 3,561.9 um2, of which 140.9 um2 (4.0%) are hold cells. The hold repair with
``scan_en`` free also tried to pad the ``SE`` pins from the ``scan_en`` port (``threshold_q[3]`` SE, -38.8 ps
left): those checks exist in neither mode of sign-off, and a ``set_false_path -hold`` from ``scan_en`` in
that repair session alone would spare the buffers. Not changed in this run.

Top level: buffer returns in stages, the tree's hold repair running again, routed with an ECO
==============================================================================================

Run 21 takes the top of the committed floorplan (run 20's outline: 28 um north margin, PDN halo 0.3 um)
from placement again, with slice run ``cta_slice_backend_12`` and ``cta_elig`` run ``cta_elig_backend_14``
and their routed views. The floorplan session ran again and wrote the same database, so global placement
was kept. Threads: 8 through global route, 12 for the detailed route, 4 for the ECO and the reports. Flow of
commit ``a4a4722`` with the held nets of ``49758a9`` (the tree step and global route were run again after
that change; the stages before them are the same).

Changes, each from a reading of run 20 or of the top's sign-off run 2:

- ``place.tcl``: the buffer returns and requests of ``u_slice1`` to ``u_slice3`` run in stages of at most
  130 um. An input's port buffer stands at the top of the north margin under its port, an output's in the
  channel above its slice beside the pin, and BUFx12f repeaters stand in the channels that the wire crosses,
  in line with the pin (1,647 port buffers and 1,647 repeaters). In run 20 the port itself drove the 293 um
  wire down to its buffer above ``u_slice3`` (``bf3_rd_sb[17]``, 340.7 ps).
- ``place.tcl``: every port buffer is held in place while ``improve_placement`` runs. In run 20 it had
  taken 193 of ``u_slice0``'s 545 buffer-return port buffers from the north margin into the channels above
  ``u_slice1`` and ``u_slice3``, up to 287 um from port and pin (``bf0_rd_sb[17]``, -205.9 ps). Found by
  following the buffer through each step of the stage on run 20's database.
- ``post_cts.tcl``: the tap balance's trials re-time the taps without estimating the wires again, since a
  swap of the end buffer moves no wire. Run 20 spent 3,206 s on this step (the earlier record put those
  minutes on the hold repair; the stage's elapsed lines are cumulative); run 21 spent 149 s.
- ``post_cts.tcl``, ``global_route.tcl``, ``returns.tcl``: the nets into cells held against repair are held
  while the repairs run. The resizer cannot put a buffer in front of a held cell: the first attempt of the
  global route stopped in its slew repair (``RSZ-3006``, a repeater's input), and in the second the tree
  step's hold repair had stopped at its first buffer (``RSZ-3009`` on ``bf1_rd_data[446]``, whose one load
  is a held port buffer; the stage logs it and goes on), so that the hold repair at global route was
  placing hundreds of buffers with an incremental global route after each (a debugger's stack samples);
  that attempt was stopped after 20 minutes, and the third, with the nets held in both stages, ran through.
- ``global_route.tcl``: slew and capacitance repair with margins of 30% and 20% (783 slews found, 544
  buffers in 353 nets). Sign-off run 2 had found 758 slews over 320 ps on wires that the repair had passed,
  most under 500 ps, on two-pin nets across the channels (``place18886`` to ``_44128_``, 165 um, 1.0 ns).
- ``eco.tcl`` and ``extract.tcl``, a new stage between the fill and the final database: threshold-flavour
  swaps on the routed top's extracted parasitics (setup at SS, then hold at FF), which move no wire.
- ``final_timing.tcl``: the extracted parasitics are read back from the SPEF, as the sign-off's timing
  reads them. Re-timed that way, run 19's final database gives -156.2 ps setup at SS (sign-off run 2:
  -161.1 ps, with the slice's run 11 views), where the flow had reported +141.3 ps: the timer had seen
  little of the wires extracted in its own session (``clock_center`` 22.2 ps against 71.5 ps in the
  sign-off run, on the same parasitics).

Figures
-------

=============================================  ======================  ======================
Figure (the flow's own, SS setup, FF hold)     Run 20                  Run 21
=============================================  ======================  ======================
placement, setup SS (ideal clocks)             -188.5 ps               -7.6 ps
tap spread SS / FF after the tree              31.3 / 38.1 ps          13.7 / 30.9 ps
tree: setup SS / hold FF after repair          not read                -71.7 / +8.6 ps
tree: hold buffers                             not read                2,351 (5,908 endpoints)
tree step, elapsed                             3,259 s (4 threads)     202 s (8 threads)
first global route, overflow (layer table)     1,259                   869
after repair, overflow (layer table)           1,220                   932
  in the flow's own count                      893                     625
  of it in the channels and margin             302                     172
after repair, setup SS / hold FF               -249.3 / -2.4 ps        -55.4 / -7.5 ps
slews over 320 ps at global route              not reported            8
=============================================  ======================  ======================

At global route the worst endpoints are a buffer return into ``u_slice1`` (``bf_rd_data[37]``, -55.4 ps),
one into ``u_slice3`` (-43.0 ps) and the station registers of ``u_broadcast3`` (-39.7 ps); 115 endpoints
fail at SS. Five endpoints miss hold at FF, the worst ``bst_queued[16]`` (-7.5 ps). The global route still
overflows (625 in the flow's count, 524 of it horizontal over the strips, where the landing data and the
egress cells cross on M6), so the detailed route that follows is bounded (``TOP_GRT_ALLOW_OVERFLOW = 1``,
``TOP_DROUTE_END_ITER = 4``), as in run 19.

Detailed route, ECO and final timing
------------------------------------

Five passes on 12 threads, 38 minutes, 31.1 GB at the peak.

=====  ======  =====  =====  ===  ===
Pass   0       1      2      3    4
=====  ======  =====  =====  ===  ===
Run 19 30,966  4,563  2,733  685  599
Run 21 25,338  3,295  1,893  175  118
=====  ======  =====  =====  ===  ===

Where the 118 markers of the router's report lie (the lower left corners of their boxes): over
``u_slice1`` 70, north margin 20, channels 15, west column 5, over ``u_slice3`` 4, over ``u_slice2`` 3,
over ``u_slice0`` 1. By layer M7 63, M6 32, V6 19, M5 2, M4 1, M2 1; by kind metal spacing 44, shorts 31,
end-of-line keep-out 18, cut spacing 17, end-of-line spacing 3, rect-only 3, cut shorts 2. The egress
cell data of ``u_slice1`` are named 150 times, the supply nets 36 times. The margin's 479 markers of run 19
are gone.

The ECO (``eco.tcl``, on the extracted parasitics, SS and FF in one session) made 1,367 swaps for setup
in four rounds, setup at SS from -148.0 to -125.7 ps, hold at FF +0.7 ps in that session; it found no
hold endpoint to mend. The final timing, one session for each mode and corner on the flow's own extraction:

=============================  ===========  ===========
Mode and corner                setup        hold
=============================  ===========  ===========
func SS                        -125.7 ps    +24.7 ps
func FF                        +125.2 ps    +0.5 ps
shift SS                       met          +37.7 ps
shift FF                       met          +11.8 ps
=============================  ===========  ===========

The worst setup path runs from ``u_slice3``'s ``ct_hungry[2]`` (515 ps after the slice's clock pin)
through the station's select logic in the west column to ``u_broadcast3.ct_data[382]``, with three
wires of 120 to 150 ps each (``place20086``, ``place17317``, ``_34497_``); TNS -19,747.6 ps at SS. No
flavour swap shortens those wires. 43 pins are over 320 ps of slew at SS (worst ``_41604_/A``, 468.9 ps),
against 758 in sign-off run 2 of run 19.

A first reading of the final timing gave -8.4 ps of hold at FF on the ingress inputs
(``ig0_cell_data[361]`` into ``u_input0.g_slot[2].data[361]``), which the sign-off run below did not find.
``final_timing.tcl`` read the SDC before the parasitics, and ``at_mean_arrival`` picks the port budgets'
reference register from the clock arrivals that the timer sees when the SDC is read; that register's
clock pin stood at 300.3 ps at FF. With the SDC after the parasitics, and the parasitics read again after
the SDC's loads as the sign-off's timing does, hold at FF is +0.5 ps (the figures above). The ECO's session
read the parasitics before the SDC (+0.7 ps), but not again after it; ``eco.tcl`` now reads them again,
after this run; the committed ECO, run again on run 21's filled database in a folder of its own, made the
same 1,367 swaps with the same figures.

Cell figures of the final database (``scripts/vt_share.py``, ``scripts/hold_buffer_share.py``): 50,357
standard cells, SLVT 13.9% of cells (limit 32%), hold buffers 2,956, 3.13% of cell area (limit 10%).

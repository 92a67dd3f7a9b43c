Slice: the ECO with new cells on the routed database
====================================================

Sign-off run 5 left the slice with hold misses of 4.3 ps (func, ``scan_in[0]`` into the ``speed`` SI
pins) and 10.4 ps (shift, ``cfg_eg_speed`` inputs) at FF and 36 slews over 0.32 ns, which the ECO's
flavour swaps could not reach. The ECO stage (``flow/common/eco.tcl``) now goes on after the swaps with new
and larger cells on a route that keeps every other wire: a net with four or more loads over its slew
limit gets a ``BUFx4f`` in front of each group of up to six loads, ordered along x; a net with fewer gets
the next drive strength of its driver's family; and each hold endpoint under 6 ps at FF, in either mode,
gets a chain of ``HB1xp67`` delay cells in front of it (one for each 10 ps short, at most four) where its
functional setup keeps 10 ps plus 35 ps a cell. The shift mode's endpoints come from a session of its own
(``eco_shift.tcl``), since one session holds one mode's constraints. The new cells are legalized beside
the locked cells, the touched nets lose their wires, and an incremental global and detailed route joins
them. The shift constraints now give ``cfg_eg_speed`` and ``rst_n`` the same 20 ps minimum input delay
as the functional ones (they leave the top's registers in both modes).

Run 10 (previous machine)
-------------------------

Run 10 repeated run 9d's layout (the same global route, 17 passes, 12 markers) with the shift
constraint above, on 6 threads. Its ECO found 40 pins over their slew limit on two nets (409 ps in the
flow's own extraction), split them with 18 buffers, and put 22 delay cells in front of 22 hold endpoints.
Its detailed route stopped three times in the router, with the new cells abutted, with the neighbouring
cells' nets routed again and with a site of padding beside each new cell::

    [ERROR DRT-1231] Pin eg_sb\[26\]$_DFF_P_/SI does not have access point

The run wrote no ECO database; the build kept run 9d's layout.

Run 11
------

This run repeats run 10 on the current machine (6 threads): synthesis, placement, the tree and the global
route give run 9b's figures exactly (global route -32.6 ps SS, 169 hold buffers, hold -1.2 ps FF), and the
detailed route run 9d's (3,518 s):

======  ======  =====  =====  ===  ===  ===  ==  ==  ==  ===========
Pass    0       1      2      3    4    5    6   7   8   9 to 13
======  ======  =====  =====  ===  ===  ===  ==  ==  ==  ===========
Markers 16,044  4,070  3,674  499  236  106  31  25  25  12
======  ======  =====  =====  ===  ===  ===  ==  ==  ==  ===========

The ECO's detailed route now runs in a session of its own (``eco_route.tcl``) from a saved database, so
that a stop in the router leaves the placed ECO for another attempt. The first attempt stopped as run
10's had, in the router's third pass, on the same pin, which belongs to a flop that the ECO had not
touched (same master and place as in the routed database, no new cell within 1 um). The ECO then
destroyed the wires of that flop's five nets and routed again; the second attempt ran to its end
(356 / 134 / 128 / 12 / 12 / 12 markers, 17 min 33 s on 6 threads, 14.4 GB at the peak), as the sign-off command's manual
(topic closing, ASAP7) describes for pins on untouched nets. The stage took 2,344 s.

=======================================  ==================  ==================
Figure (the flow's own extraction)       Run 9d              Run 11
=======================================  ==================  ==================
ECO: setup SS after the flavour swaps    +5.4 ps             +5.4 ps (1,397 swaps)
final, func: setup SS / hold FF          +5.4 / +1.2 ps      +7.1 / +6.1 ps
final, shift: hold FF                    -19.9 ps            -7.0 ps
slews over the limit                     36 (sign-off)       none in the flow's report
router markers after the ECO             12                  12
=======================================  ==================  ==================

The shift mode's hold is now short on 15 buffer returns (``bf_rd_data`` to ``return_data``, -7.0 ps
at ``return_data[415]``), which the ECO's shift session had read at -0.8 ps or better and did not list
under its 6 ps margin: that session times the swapped database on the parasitics extracted before the
swaps and the new cells, and its figures moved by up to 13 ps in the final extraction. The 12 router
markers are those of run 9d (the SRAM clock wires on M4 and ``g_merge[1]``'s data pins).

The build's slice is now run 11. Its sign-off run 6 is recorded in ``runs/cta_slice_signoff_6.txt``.

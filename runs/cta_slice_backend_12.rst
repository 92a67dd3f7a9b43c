Slice: the keep-out above the read clock pin, and a whole route when the ECO's router stops
===========================================================================================

Nine of run 11's twelve router markers were the same on every SRAM: the M4 wire on the track next to the
read clock pin (``rclk``, the topmost west pin, 33.984 to 34.008 um) abutted the floorplan's M4 keep-out,
which began 0.048 um above that pin, one track. Run 12 starts the keep-out two tracks (0.096 um) above
the pin and takes the slice from the floorplan again on 6 threads; the committed flow is otherwise run
11's, with the new repair stage after the ECO.

Detailed route (2,953 s, 17 passes):

======  ======  =====  =====  ===  ==  ==  ==  ===========
Pass    0       1      2      3    4   5   6   7 to 16
======  ======  =====  =====  ===  ==  ==  ==  ===========
Run 11  16,044  4,070  3,674  499  236 106 31  25 to 12
Run 12  15,972  3,950  3,478  396  83  23  23  2
======  ======  =====  =====  ===  ==  ==  ==  ===========

None of the SRAM clock wires is marked any more. The two markers left are one short: net ``net3333``
(a repair buffer's net to ``g_merge[5]``'s ``waddr_in[4]``) crosses the west strip of that SRAM on M4 at
y 20.988 um, where the macro's VDD pin begins 48 nm inside its edge.

ECO (2,855 s): 1,747 flavour swaps (setup at SS from -108.0 to -9.6 ps in the flow's own extraction), two
nets over their slew limit split by 18 buffers, 32 delay cells in front of 29 hold endpoints. With the
retry rule of run 11 the incremental route stopped four times in four attempts, each on another flop's
scan pin that the ECO had not touched (``landing_data[69]``/SE, ``u_release.allowance[24]``/SE,
``u_prefetch.owed[105]``/SE, ``eg_sb[26]``/SI)::

    [ERROR DRT-1231] Pin eg_sb\[26\]$_DFF_P_/SI does not have access point

and the stage failed after 2,748 s. A net that was routed before and that a later pass rips up has no
access point computed in the ECO's session. The ECO now destroys every signal wire after the first stop and
routes the whole partition from the guides that the database keeps: 15,931 / 3,749 / 3,384 / 397 / 121 /
77 / 6 / 6 / 2 markers in nine passes, the same short as before. Flow's final timing: setup +4.1 ps SS,
hold +6.1 ps FF (func); shift hold -7.6 ps FF in the flow's own extraction.

Repair stage: its first round destroyed ``net3333``'s wires alone, and its route stopped in the first pass
on ``u_prefetch.request_valid``/SE (DRT-1231), so the ECO's database stands (412 s). The same stop came
in two trials outside the flow on a copy of the database: a route in the same session as the incremental
global route, and one that reads the access points stored in the database (``-no_pin_access``). Each
partial route of a routed slice meets that fault; only a whole route computes every access point.

Sign-off run 7 (``runs/cta_slice_signoff_7.txt``) followed: SIGNOFF FAIL with 24 checks passing; the
nine SRAM clock markers are gone (their pending row now fails as unused), one hold endpoint misses by
0.4 ps at FF (``ct_data[417]`` into ``landing_data[417]``, the port path that run 6 passed by 2.1 ps), and
the short of ``net3333`` to VDD stands in routing and LVS.

Run 12b: the ECO's second round on sign-off run 7's parasitics
--------------------------------------------------------------

``make cta_slice-eco-signoff`` ran the ECO again on the final database with the sign-off run's SPEF: 10
flavour swaps, no slew, 2 delay cells in front of 2 hold endpoints. Its incremental route stopped on
DRT-1231 (``u_prefetch.request_valid``/SE) and the whole route from the guides went 16,220 / 4,037 /
3,265 / 400 / 137 / 56 / 27 / 17 / 17 markers: 17 against run 12's 2 (10 shorts, 5 metal spacings, one end-of-line keep-out and one cut
spacing, on M2 to M4 and V3; ``net3333``'s short among them again). The flow's timing
was met in func (+4.9 ps setup SS, +5.9 ps hold FF). The rule that let a database with up to 20 more
markers stand for the repair stage admitted it, and the repair stage's route stopped on DRT-1231 again.
The build went back to run 12's layout, and the ECO keeps the swapped database whenever its route leaves
more markers than before. Run 12 with its one hold miss of 0.4 ps stays the slice of record.

Top level: the broadcast station ends in a register
===================================================

The top's sign-off run 1 missed setup by 429.4 ps at SS on the station path, from the slice's registered
``ct_ready`` and ``ct_hungry`` through the grant, its fan-out to 545 selects and the wire back into the
same slice's landing register. The station now selects by the rotation alone into a 545-bit output
register whose clock gate takes ``ct_ready`` (commit ``0bea876``). This run takes the committed flow from
synthesis through placement and the clock tree, against run 8's slice views and run 10b's ``cta_elig``,
on 4 threads, to judge the change at placement.

=============================================  =====================  =====================
Figure (SS, ideal clocks at placement)         Run 14                 This run
=============================================  =====================  =====================
synthesized cells (wide AND-OR gates barred)   26,585 (run 15's)      30,968
placed setup WNS / TNS                          -215.5 / -89,667 ps    -173.9 / -17,844 ps
endpoints short                                station path first     510
station path to ``u_slice0/ct_data[163]``      worst path             +534.1 ps
=============================================  =====================  =====================

The 510 endpoints short at placement are 475 ``bf_rd_data``, 30 ``bf_rd_sb`` and one ``bf_rd_valid`` input
of ``u_slice3`` (two of ``u_slice2``), one buffer request output and one station register. Each buffer
return runs from its north port across the die to the southernmost slice::

    587.0   input external delay
    332.6   bf3_rd_data[191], port to the first buffer (62 fF)
    119.3   wire5210 BUFx16f
     20.9   wire to u_slice3/bf_rd_data[191]
   -237.6   the slice's own clock tree, against an ideal top clock
     88.8   setup
   -173.9   slack

With ideal clocks the slice's internal insertion counts against the path in full; the H-tree's 274 ps
to the slice's clock pin, which the tree adds below, gives it back at the capture.

The tree step did not finish. The H-tree balanced its taps to a spread of 30.4 ps, and the top's own
tree reached 283.4 to 385.3 ps from its tap at SS over 11,434 registers (2,180 more than before, the
station registers, whose gates reach above the window of 270 to 350 ps). The stage then spent 80 minutes
on one thread inside the timing engine's endpoint search (``Search::wnsTnsPreamble`` and
``GatedClk::isGatedClkEnable``, read from a debugger's stack samples), where run 14 had taken 6 minutes
for the whole stage, and it was stopped after 1 h 45 min to free memory for the slice's detailed route.

Not run: global route, detailed route, timing with the tree, the merged GDS and a sign-off run. The
slowdown in the tree step's timing reports is not yet understood.

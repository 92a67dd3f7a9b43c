cta_elig: input buffers, a slew margin and the widened store-and-forward count
==============================================================================

Sign-off run 1 of ``cta_elig`` (run 10b's layout) failed electrical on 62 slews over 0.32 ns at SS and
three unbuffered inputs, and hold by 3.6 ps (func) and 9.3 ps (shift) at FF on unbuffered input paths.
The flow now buffers every input but the clock and scan enable and repairs at global route to a slew
margin of 25%, as the slice's does. Run 11 took that flow through global route on 3 threads from the
partition's RTL of commit ``a87b72f``; run 12 does the same from commit ``ead6be0``, whose store-and-forward count
is one bit wider, on 6 threads, and goes on to the detailed route. Run 11 was stopped when the RTL changed.

=============================================  ==================  ==================  ==================
Figure (the flow's own)                        Run 10b             Run 11              Run 12
=============================================  ==================  ==================  ==================
tree insertion SS, min / mean / max (ps)       281.8 / 300.8 /     --                  291.0 / 308.9 /
                                               336.8                                   356.4
setup / hold after the tree's repair, SS        --                  --                  -21.4 / +24.9 ps
hold after the tree's repair, FF                --                  --                  +9.8 ps
setup WNS / TNS at global route, SS             --                  -39.5 / -3,604 ps   -34.9 / -513.5 ps
hold at global route, FF                        --                  +6.7 ps             +2.5 ps
electrical violations at global route          --                  none                none
global route overflow                           0                   0                   0
utilization after global route                 --                  56%                 56%
=============================================  ==================  ==================  ==================

Both runs leave no slew or capacitance violation at global route, where run 10b's sign-off run read 62
slews, and no input drives logic unbuffered.

Run 12's detailed route runs to the partition's bound (``cta_elig_DROUTE_END_ITER = 4``, passes 0 to 4;
run 10b stopped after pass 3), on 6 threads beside the slice's sign-off runs, in 3 h 8 min:

=====  ==================  ==================
Pass   Run 10b             Run 12
=====  ==================  ==================
0      12,621              12,904
1      4,102               4,366
2      3,896               4,020
3      1,200               1,497
4      --                  768
=====  ==================  ==================

The widened count and the input buffers leave the route where run 10b's was: 695 of the 768 markers lie
at x 30 to 50 um, the region of the ports' state. The ECO took setup at SS from -10.0 to +8.7 ps with 341
cells one flavour faster and needed no hold swap:

=======================================  ===========================  ==========================
Stage (the flow's own extraction)        SS                           FF
=======================================  ===========================  ==========================
final, func                              setup +8.9 ps, hold +14.1    setup +136.8, hold +1.4
final, shift                             hold +23.4 ps                hold +1.4 ps
tree insertion, func, min / mean / max   283.9 / 305.4 / 367.1 ps     162.2 / 181.1 / 232.0 ps
=======================================  ===========================  ==========================

The build's ``cta_elig`` is now run 12; its sign-off run 2 is recorded in ``runs/cta_elig_signoff_2.txt``.

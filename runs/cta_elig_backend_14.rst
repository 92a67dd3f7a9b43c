cta_elig: the route to its end, and the ECO with new cells
===========================================================

Run 12 had stopped its detailed route after five passes (768 markers, 695 of them in the region of the 32
ports' state), since the later passes took half an hour and more each there. The partition's bound is
now the slice's (``cta_elig_DROUTE_END_ITER = 16``, seventeen passes). Run 13 took run 12's global route
through all seventeen passes on the previous machine, on 6 threads (14,063 s), to 6 markers; its ECO was
started, and the session ended before its outcome was read. Run 14 repeats run 13 on the current machine
(6 threads) with the ECO of commit ``0be8d02``: synthesis, placement, the tree and the global route give
run 12's figures exactly (setup -34.9 ps SS and hold +2.5 ps FF at global route, 14 hold buffers, no
overflow), and the detailed route run 13's, in 14,003 s:

=====  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ==  ==  ==
Pass   0       1      2      3      4    5    6    7    8    9    10   11   12   13   14  15  16
=====  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ==  ==  ==
Marks  12,904  4,366  4,020  1,497  768  682  539  450  410  289  185  120  120  107  68  68  6
=====  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ==  ==  ==

The last pass took about 40 minutes; the passes from the fifth on work the same region of the ports'
state that run 12 had left with its markers.

ECO
---

On the flow's own extraction of the routed database, setup was -42.3 ps at SS and hold +1.4 ps at FF.
The flavour swaps took setup to +8.6 ps (341 cells one flavour faster, none slower for hold). No pin was
over its slew limit; six hold endpoints under the 6 ps margin (six in func, four in shift, some in both)
got one delay cell each, and twelve nets were routed again.

Their incremental route did not converge in the ports' state region: its passes left 385, 354 and 354
markers (against the 6 of the detailed route), each pass taking five minutes and more, and it was
stopped in its fourth pass. The ECO stage now keeps the swapped database whenever the new cells' route
leaves more markers than the detailed route did, and ``ECO_NEW_CELLS = 0`` keeps it to the swaps alone;
``cta_elig``'s ECO ran again so (its hold endpoints under the margin were all above 0 ps: +1.35 ps at FF
was the worst, in both modes).

The swaps alone took the stage 117 s. Final figures (the flow's own extraction):

=======================================  ==========================  ==========================
Stage                                    SS                          FF
=======================================  ==========================  ==========================
final, func                              setup +8.9 ps, hold +15.8   setup +136.8, hold +1.4
final, shift                             hold +23.4 ps               hold +1.4 ps
router markers                           6                           --
=======================================  ==========================  ==========================

The routed abstract differs from the placed one only in its obstructions: the top's copies of the two
(``abstract_lef.py``) are identical, so the top laid out against the placed abstract stands. The build's
``cta_elig`` is now run 14; its sign-off run 3 is recorded in ``runs/cta_elig_signoff_3.txt``.

cta_elig: the repair stage on the routed database of run 14
============================================================

Run 15 takes ``cta_elig``'s database of run ``cta_elig_backend_14`` (seventeen passes, 6 router markers, the
ECO by flavour) through the new repair stage (``flow/common/repair.tcl``), whose first round destroys the
wires of the nets named in the router's markers and routes them again in a session of its own
(``eco_route.tcl``, nine passes), on 6 threads. The ECO stage was run again first with ``ECO_NEW_CELLS = 0``;
it wrote the same database (the final DEF and the three timing views are byte for byte those of run 14).

Round 1: the 6 markers named 8 nets (``_02395_``, ``_02482_``, ``_00866_``, ``_05748_``, ``net2354``,
``net2542``, ``net2612``, ``net2616``). The router read the guides of all 26,828 nets and went over the
whole partition:

=====  ====  ====  ====  ===  ===  ===  ===  =================================
Pass   0     1     2     3    4    5    6    7
=====  ====  ====  ====  ===  ===  ===  ===  =================================
Run 15 755   451   384   58   51   47   47   at 50% with 20 after 31 minutes
=====  ====  ====  ====  ===  ===  ===  ===  =================================

Pass 7 (the router's "stubborn tiles") worked the ports' state region, where run 14's own late passes
took half an hour each, at 14 to 15 GB. The round was stopped after two hours (20:27 to 22:24), with 20
markers or more against the 6 it started from; a round that leaves more markers would not have stood.

Decision: ``cta_elig`` keeps the ECO's database (``cta_elig_REPAIR_ROUNDS = 0`` in ``flow/backend.mk``, a
pass-through of the repair stage), and its 6 markers stay in the sign-off's pending list. The slice keeps
three rounds. What would serve ``cta_elig`` next is room in the ports' state region at placement (its
markers sit against the supply's M3 pads at x 39.2 um and on M2 in two places), not more router passes.

Top level: station drivers held on their rows (trial)
=====================================================

Run 12's station drivers were meant to stand on rows spread over their slice's strip and the channel
above it, but ``improve_placement`` moved each of them next to its select. This trial holds them in place
(FIRM) through ``improve_placement`` and frees them again for the later legalisations, since repair
resizes them. Everything else is run 12's flow, views and floorplan. A first try held them for good and
stopped in placement, when repair had widened one driver into a tap cell
(``station3_ct_sb_15_drive33141 (BUFx16f_ASAP7_75t_SL) overlaps PHY_EDGE_ROW_31_1_Right_30``).

All 2,176 drivers then stayed in the column, each inside its slice's band. The global router did worse
with them there. Probes with no passes against congestion::

    drivers beside their selects (run 12's placement)        14,876   M6 12,686
    drivers held on their rows (this trial)                   22,487   M6 20,405
    rows shared with u_elig's band (probe, moved in place)    20,870   M6 19,789

Over a strip the router counts only half of M6 (run 12), about 440 wires, and the rows put 70% of each
slice's station wires and 65% of its egress wires there. Left at their selects, the drivers send the
station wires out of the column at the bit rows, over the whole height of the column, and the router
spreads them over every strip.

=============================================  =====================  =====================
Figure (SS unless noted)                       Run 12                 This trial
=============================================  =====================  =====================
placed setup WNS, ideal clocks                  -189.5 ps              -175.5 ps
own tree from its tap                           310.9 to 363.6 ps      315.8 to 380.0 ps
setup WNS / TNS after the tree                  -219.0 / -226,161 ps   -193.5 / -249,674 ps
hold WNS SS / FF after the tree                 +20.4 / +9.9 ps        +24.0 / +9.8 ps
global route, ten passes, layer table           14,392                 20,456
M6 / M4 / M7                                    14,008 / 241 / 95      20,179 / 226 / 34
setup WNS / TNS at global route                 -256.9 / -149,847 ps   -370.1 / -330,483 ps
hold WNS SS / FF at global route                +7.7 / -18.1 ps        +0.3 / -21.3 ps
=============================================  =====================  =====================

The route took 2,012 s and was not repaired (``TOP_GRT_REPAIR=0``). The flow dropped the rows: each
select now drives its pin through a buffer beside it (run 14).

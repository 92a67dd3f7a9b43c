Top level: each station select drives its pin through a buffer beside it
=========================================================================

Runs 12 and 13 showed that the global router does better when the station wires leave the column at the
bit rows, spread over its whole height, than on rows inside their own slice's band. The flow now puts
each station driver (``BUFx12f``) beside its select when it replaces the repeaters, and holds the wire
from the driver to the slice pin against repair as before. Views, floorplan, egress ports, soft
blockages and the global-route settings are run 12's.

=============================================  =====================  =====================
Figure (SS unless noted)                       Run 12                 This run
=============================================  =====================  =====================
placed setup WNS / TNS, ideal clocks            -189.5 / -77,988 ps    -215.5 / -89,667 ps
own tree from its tap                           310.9 to 363.6 ps      314.8 to 362.7 ps
setup WNS / TNS after the tree                  -219.0 / -226,161 ps   -293.7 / -275,372 ps
hold WNS SS / FF after the tree                 +20.4 / +9.9 ps        +20.0 / +9.6 ps
first route, layer table                        14,392                 13,469
M6 / M4 / M7                                    14,008 / 241 / 95      13,081 / 197 / 146
markers                                         326                    299
setup WNS / TNS before repair                   -256.9 / -149,847 ps   -320.4 / -221,039 ps
hold WNS FF before repair                       -18.1 ps               -2.1 ps
second route after repair, layer table          12,586                 15,021
M6 / M4 / M7 after repair                       12,163 / 280 / 98      14,459 / 383 / 153
setup WNS / TNS after repair                    -243.7 / -122,443 ps   -302.7 / -173,313 ps
hold WNS SS / FF after repair                   +18.9 / -1.2 ps        +14.9 / -2.0 ps
standard cells after repair                     41,065, 8,259.6 um2    39,494, 7,776.0 um2
hold buffers                                    1,851 (2.29%)          1,954 (2.56%)
stage time, global route with repair            2,883 s                4,379 s
=============================================  =====================  =====================

The first route's layer table is run 12's within a tenth, so the drivers' place does not decide the
overflow, and the route after repair (7 buffers, 764 cells resized, 20 hold buffers) came out higher.
Setup is worse: in run 12 the drivers had started on their rows at the column's east edge, electrical
repair had buffered the stretch from each select to its driver along the column, and ``improve_placement``
had then pulled the driver back towards its select, so the column stretch kept its repeaters. Here the
whole wire, up the column and over the strip, hangs on one buffer::

    240.4   u_slice3/clk
    486.2   u_slice3/ct_ready
     50.3   pin buffer BUFx6f
    194.3   two BUFx12f to the grant, 157.0 of it one wire up the column
     80.6   grant: AND2, AND4, AO211
     80.1   grant fan-out, three buffers (28 loads on the last)
    117.5   select AO222 and AO21
     25.2   driver BUFx16f
    433.8   wire to u_slice3/ct_data[494]        85.1 fF, 1,305 ps slew
           -320.4   slack

Worst slack by station at global route, before repair: ``u_slice0`` -289.1 ps (500 of 512 data bits
short), ``u_slice1`` -219.7, ``u_slice2`` -192.7, ``u_slice3`` -320.4.

The flow keeps this form, the simplest of the three and the lowest first route, though the wire from
the select's row still wants repeaters in the column. A driver at the column's east edge between the
select's row and the slice's band, with repair free on the column stretch before it, has not been tried.

Not run: detailed route, fill, final timing and the merged GDS, since the route still overflows.

Top level: port buffers in the channels, buffers at the partition outputs
=========================================================================

Three changes went into placement and the tree after run 6.

The port buffers of the buffer returns and requests of ``u_slice1`` to ``u_slice3`` now stand in the channel
above their slice, in line with the slice's pin, so that each wire comes down from the north edge on M7
in one run. The 555 repeaters that global placement had put on these nets are removed first, and
electrical repair buffers them again along their line.

Every partition output that runs into the top's own logic gets a ``BUFx6f`` just outside its pin, held
against removal and movement (293 buffers). In run 6 the first load of ``u_slice3/ct_hungry[7]`` stood
183 um up the column, where improve_placement had taken it beside its own loads, and the slice's driver
took 335 ps into 35 fF. With the buffer at the pin it takes 150 ps, and placement went from -165.5 ps to
-67.9 ps with a single path left (``ct_valid``, a wire of 240 um that repair after the tree buffers).

Once the tree is built, the four core chains are stitched again with the flops of each leaf net next to
each other (``chains.tcl``, 767 leaves). On run 6's tree the scan inputs with hold misses fell from 106 to
9, and the old links' 106 repeaters went. Hold repair then needed 3,561 buffers for 6,984 endpoints and met
both corners within its 10 ps margin, under the cap.

Global route with the cap of ten passes, which the router runs twice when it relaxes the non-default
rules, took 1,140 s and left::

    M2   710855   225038   31.66%   2 / 0 /  19
    M4   726592   289511   39.85%   2 / 0 /  59
    M6   925944   125052   13.51%   3 / 1 / 140
    M7  1422361   505731   35.56%   1 / 4 / 277
    Total                          8 / 7 / 500

    over u_slice0, horizontal      97
    channel or margin, horizontal  77
    nets: bf1_rd_data 1210, bf3_rd_data 772, bf2_rd_data 488

Two thirds of what is left lies in the corner where the column meets the strips under the north edge
(x 50 to 60 um, y 310 to 330 um). Hold repair put its buffers for ``bf1_rd_data`` on the port side, at
the north edge, and legalisation moved 86 of them into the column's corner and 54 into the east margin.
Repair also put ``bf3_rd_data`` repeaters near the pins. Both sent the returns sideways again.

===========================================  ==============  ===============
Figure (SS unless noted)                     Run 6           This run
===========================================  ==============  ===============
placed setup WNS, ideal clocks               -165.5 ps       -67.9 ps
placed overflow (3 passes)                   487             247
taps, spread SS / FF                         11.1 / 10.9 ps  10.8 / 10.7 ps
own tree from its tap                        247 to 346 ps   249 to 398 ps
setup WNS after the tree, before hold        -45.9 ps        -14.1 ps
setup WNS after hold repair                  -45.9 ps        -125.5 ps
hold WNS SS / FF                             +23.7 / -11.5   +25.1 / +10.0
hold buffers                                 4,367 (cap)     3,561
standard cells after the tree                41,721          41,675
global route overflow                        534             500
===========================================  ==============  ===============

Hold repair ran with ``-allow_setup_violations`` and put an ``HB4xp67`` (158 ps at SS) on
``ig3_cell_valid``, which enables the FIFO slot gates. Their clock arrives 240 ps before the registers'
mean, so that input had no slack to give, and setup fell to -125.5 ps. The valid inputs also had their
port buffers turned into delay cells with the data inputs. Both are corrected in the next run.

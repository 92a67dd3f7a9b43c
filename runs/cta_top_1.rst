Top level: synthesis settings of the partitions, scan flops and port buffers
============================================================================

The first placement of the top missed the core clock by 103 ps at SS, all of it in the 32-bit decision
counters of ``top_register_file``. The top was synthesized with the stock settings, which map adders to
``FAx1`` and ``HAxp5`` and the logic to RVT alone. The top now takes the partitions' settings (an empty
adder map, ``SYNTH_ARGS = -noabc``, ``ASAP7_USE_VT = LVT RVT SLVT``, ``ABC_AREA = 0``).

The same run brought three more changes into placement. Every plain flop is swapped for its scan twin
(``SDFHx1``) in the floorplan, as in the partitions, and the chains are stitched after global placement.
The egress buses and ``u_slice0``'s buffer buses meet their partition pins edge to edge, so the outline
gains a margin of rows east of the strips (4.32 um) and north of ``u_slice0`` (3.24 um), and every port
that switches now gets a buffer. ``scan_en`` is buffered with ``insert_buffer``, because ``buffer_ports``
skips it under case analysis.

The first placement with these changes read::

    wns max -675.2
    tns max -1615037.9
    v scan_en (in)  ...  load_slew22628/Y (BUFx24_ASAP7_75t_SL)  1549.19
    u_input1.g_slot[2].data[291]$_DFF_P_/SE  -575.98   slack (VIOLATED)

The flow frees ``scan_en`` so that its tree is built, and the functional constraints then timed it as a
core input with 427 ps of budget against a tree of 1.1 ns. The enable is static in both modes, so the
flow sessions now start no path from it (``read_flow_constraints``), and shift mode times it at 10 ns.
The next placement showed two paths of the ``hclk`` chain (``scan_in[24]``, ``scan_out[24]``) timed
against ``clk``. The functional and shift constraints now give chain 24 the ``hclk`` budget.

=========================================  =============  ==================
Figure (placed, SS, ideal clocks)          Before         After
=========================================  =============  ==================
cells after synthesis                      26,523         26,489
setup WNS, clk                             -103 ps        +19.6 ps
setup TNS                                  -704.6 ps      0 (clk paths)
hold WNS                                   +6.8 ps        +5.9 ps
outline                                    236.9 x 339.7  252.3 x 326.4 um
scan flops                                 none           9,324 in 5 chains
=========================================  =============  ==================

The outline comes from the partitions' placed abstracts of this run, 193.0 x 62.64 um for the slice and
193.0 x 40.5 um for ``u_elig``, with the 55 um column and channels of 8 um. The partitions' clock and scan
enable pins carry their whole unbuffered nets in those views (1.78 pF and 7.3 pF at the slice), so the
figures here and the electrical report of the top are estimates until the partitions' final views exist.

Integration notes
=================

Essequibo-CTA is delivered as one hardened block, ``cta_top``, placed once on the chip between the four
ingress pipelines on its west edge, the four egress pipelines on its east edge and the shared packet
buffer on its north edge. The AHB-Lite port, the clocks, the resets and the scan ports are on the south
edge. Inside it, ``cta_slice`` is placed four times and ``cta_elig`` once as hardened partitions. The
pins and the protocol at each port are specified in the *Interface* chapter, and the sizes, floorplan and
budgets in the *Specification*.

Hand-off views
--------------

Every view is built by make from a clean checkout with the installed tools. Build products go to
``build/flow/LEVEL/``, one folder per level, and the constraints are kept in the repository.

==================  ===================================  ==========================================================
View                Levels                               Where
==================  ===================================  ==========================================================
GDS                 ``cta_top`` with the partitions      the level's build folder, from its finish stage
                    merged, and each partition
LEF abstract        each partition (for the top), and    ``build/flow/LEVEL/abstract/LEVEL.lef``
                    ``cta_top`` (for the chip)
Liberty, SS and FF  each level                           ``build/flow/LEVEL/abstract/LEVEL_ss.lib`` and
                                                         ``build/flow/LEVEL/abstract/LEVEL_ff.lib``
netlist             each level, synthesized              ``build/flow/cta_top/1_synth.v`` for the top,
                                                         ``build/flow/LEVEL/results/asap7/LEVEL/base/1_2_yosys.v``
                                                         for a partition
netlist             each level, final                    the level's build folder, from its finish stage
SPEF                each level, from the final layout    the level's build folder, from its finish stage
SDC                 each level, modes ``func`` and       ``constraints/LEVEL.func.sdc`` and
                    ``shift``                            ``constraints/LEVEL.shift.sdc``
==================  ===================================  ==========================================================

The Liberty views are timing models of the placed or routed level, written without driving cells so that
the level above supplies its own. The partitions' views are read by the top's flow, and the top's by the
chip. Figures that rest on the SRAM macros' typical-only Liberty are estimates in every view.

The hand-off also carries the partitions' abstracts and budgets, the H-tree script of the top's flow, and
the tap-spread and hold reports of the flat run.

Neighbours
----------

Every neighbour resets with ``rst_n`` (see Reset sequencing) and must keep to the rules below, which the
testbench's neighbour models also follow.

Ingress pipelines
~~~~~~~~~~~~~~~~~

Each pipeline holds 4 cell credits and 64 descriptor credits after reset. A cell takes a cell credit, and
every cycle with ``ign_cell_credit`` high returns one. A descriptor takes a descriptor credit, and every
decision returns one, so at most 64 descriptors of one pipeline are undecided. Decisions and cell credits
have no backpressure and must be taken in the cycle in which they are presented.

A pipeline sends the cells of a cut-through packet only after it has captured the packet's cut-through
decision, in order, and at the packet's ingress speed. ``IG_SPEED`` must hold the real speed of every
ingress port, because the arbiter admits cut-through packets by that rate. A cell that arrives without a
credit, or before its decision, is a protocol error. The pipeline passes the decision's sequence number
to the buffer with each store-and-forward packet.

Shared buffer
~~~~~~~~~~~~~

The buffer keeps one queue per egress port, ordered by the decisions' sequence numbers. It answers the
requests of one port in order, each with the next cell of that port's queue, and only once the packet
holding that cell is whole. It answers within 12 cycles of the edge that captured the request, returns at
most one cell per slice per cycle, and applies no backpressure. Answers for different ports may come in
any order, and a request may wait while the port's queue is empty. ``bf_state`` gives the ports with
packets queued and the occupancy in cells. It may lag the buffer, since the arbiter's own count covers
the packets between their decision and their appearance on the bus. The full contract is in the
*Interface* chapter, section *Shared buffer contract*.

Egress pipelines
~~~~~~~~~~~~~~~~

Each egress pipeline takes at most one cell per cycle from its slice and holds the slice's 8 credits. It
returns a credit when it moves a cell into the port's own buffer, not when the cell is transmitted. Each
port's buffer holds at least 8 cells. The pipeline paces each packet on its own. It starts a packet once
the previous packet of the port has left and four of the new packet's cells, or all of them, are in the
port buffer, and then takes each later cell one period of the port's speed after the one before. A port
whose packets are shorter than about four cells therefore drains below its configured speed; the slice's
other ports keep their speed beside it.

The slice paces every port at its configured speed. ``EG_SPEED`` must therefore hold the port's line
speed, and the configured speeds of a slice's active ports must sum to 480 Gb/s at most. A slower setting
underruns the port, and a larger sum lets one port's packets starve another's. The chip's software keeps
both rules, since the arbiter does not check them.

Reset sequencing
----------------

``rst_n`` resets the core domain of the block and must reset the ingress pipelines, the buffer and the
egress pipelines with it, so that the credit counts on both sides of every core interface restart
together. It may be asserted at any time, and transfers in flight are then discarded. After ``rst_n``
rises, the first ``clk`` edge R that samples it high starts the release, and the block accepts transfers
presented in the cycle that ends at edge R+3 and later. Transfers presented earlier are ignored.

``hresetn`` resets only the AHB-Lite side. Traffic goes on under the last configuration while it is
asserted, and a write that has already crossed into the core lands whole. The two resets need no order
between them.

While the core is in reset, every register access gets ERROR, and ``STATUS`` reads 1 once the core is
ready. ``rst_n`` also returns the configuration to its reset values: cut-through enabled, the threshold
at its maximum, and every port at 50 Gb/s. Bring-up should therefore write the port speeds and the
threshold before traffic starts, or clear ``CTRL.CT_ENABLE`` first and set it again after them.

Clocks
------

``clk`` (937.5 MHz) enters at the middle of the south edge and ``hclk`` (500 MHz) at the south edge
beside the AHB-Lite pins. The two are asynchronous, and neither needs a phase relation to the other. In
the ``shift`` mode both run at 100 MHz with ``scan_en`` high.

Inside the block ``clk`` drives a root buffer and the top's scripted H-tree, which ends at six taps: the
clock pins of the four slices and of ``u_elig``, each at the middle of the partition's west edge, and the
root of the top's own tree. A partition is integrated with its clock pin on its tap. Its own tree, from
that pin to its registers and SRAM clock pins, must lie in the window from 270 to 350 ps at SS, and the
faster trees are padded at their roots to reach it. The insertion delay from the ``clk`` pin to any
register is then at most 595 ps, with at most 100 ps of skew across the levels.

The port budgets count from the mean clock arrival at the port registers. The chip times its side of each
interface with the top's Liberty views, which carry the insertion delay, and meets the part of the cycle
outside the block: 427 ps for ingress cells and descriptors, 480 ps for decisions, cell credits and the
egress interface, 587 ps for the buffer interface and 1.0 ns for AHB-Lite.

Scan
----

Every register of the block is on a scan chain except the synchronizer stages. Chains stay within one
clock domain and one level, are stitched by location after global placement and are balanced within each
level. The top joins each partition's chains to its own scan ports.

================  ==================================  ==========
Scan ports        Chains                              Clock
================  ==================================  ==========
``[3:0]``         ``u_slice0``                        ``clk``
``[7:4]``         ``u_slice1``                        ``clk``
``[11:8]``        ``u_slice2``                        ``clk``
``[15:12]``       ``u_slice3``                        ``clk``
``[19:16]``       ``u_elig``                          ``clk``
``[23:20]``       the top's own core logic            ``clk``
``[24]``          the AHB-Lite slave and its half     ``hclk``
                  of the crossing
================  ==================================  ==========

That makes 25 chains on ``scan_in[24:0]`` and ``scan_out[24:0]``. The scan flop (SDFHx1) has only an
inverted output, so every stage of a chain inverts. A flop holds its loaded value inverted once for each
flop ahead of it in the chain, and a chain of odd length returns its input inverted at ``scan_out``.
Pattern tools must be given the chain order and the inversion at each stage. ``scan_en`` also drives the
enable of every clock gate, so every gated clock runs during shift.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on the top's M7 straps. The partitions' M5
supply pins are joined to the top's M6 and M7 straps through macro grids, and the SRAM macros are joined
inside their partition.

The IR analysis feeds the block at source points on each M7 strap where a horizontal M8 strap of the same
net of the chip's grid crosses it, at a pitch of 21.6 um. The chip's grid must reach the block's M7
straps at that pitch or closer for the block's figures to hold. The block's own limit is 2% static drop
on each rail, 1.0% in the top's grid and 1.0% in each partition's, and the drop in the chip's grid down
to the M8 straps is outside it. Each SRAM macro is counted at 1.5 mW, an estimate, and the cell power
comes from the testbench's workload run on the final netlist.

Open items
----------

- ``IFT_DEPTH`` is set after the first synthesis, and the outline is fixed at RTL freeze from the
  synthesized areas. The value, the cell counts and the outline will stand in the run records.
- The flow figures (timing at both corners, congestion of the west column, tap spread, insertion, skew,
  power and IR drop) come from the run records, which are being written.
- The clock tree, routing and finish stages are not yet in the build, so the GDS, the final netlists and
  the SPEF are not yet produced.
- The testbench's directed runs for collisions, limits, resets and the review cases are planned.
- Every figure that rests on the SRAM macros' typical-only Liberty, and the SRAM power, is an estimate.
- The block is not yet signed off.

Top level: H-tree, the top's own trees and the taps
===================================================

``flow/cta_top/htree.tcl`` builds the core clock's H-tree from the floorplan. The clock pin is at the
middle of the south edge, 71 um east of the column, so the root buffer stands at the column's south-east
corner and drives a trunk of 190 um to the center, which is level with ``u_elig``'s clock pin
(y 161.44 um). Four equal branches of 94.87 um leave the center. The north and south branches end in the
column level with channels A and C, where two end buffers each drive one slice's clock pin through a stub
of 68.26 um. The branches to ``u_elig`` and to the top's own tree reach the same length without a detour,
because the center stands 33 um west of the strips (x 22 um): their end buffers sit 29.8 um east and
65.1 um north or south of the center, and their stubs turn back to ``u_elig``'s pin and to
``clock_top_root``. Every net of the tree has two pins, so its wire is its Manhattan length. The nets carry
a rule of double width and spacing on M6 and M7, and global route keeps clock nets that drive no register
on M6 and M7.

The builder then grows the top's own core tree from the output of ``clock_top_root`` (the core clock is
defined there for that session alone), so the gated branches of the cell FIFOs are balanced as in a stock
tree, and ``hclk``'s tree from its pin. The padding loop found the core tree inside its window, so no pad
buffer was added.

======================  ============  ============
Tap                     SS (ps)       FF (ps)
======================  ============  ============
``u_slice0/clk``        239.7         159.8
``u_slice1/clk``        239.7         159.8
``u_elig/clk``          235.2         155.7
``u_slice2/clk``        239.7         159.8
``u_slice3/clk``        240.1         160.2
``clock_top_root/A``    229.3         149.6
spread                  10.8          10.7
======================  ============  ============

Below its tap the top's core tree reached its 9,254 registers in 290.3 to 384.4 ps at SS (mean 312.6)
and 167.7 to 229.5 ps at FF, with ``-balance_levels``. Without it the range was 288.5 to 412.2 ps. One
register (``u_input1.g_slot[1].data[66]``) is 34 ps past the window's 350 ps, and the next four are at
340 ps. The taps lie 5 to 16 ps under the 245 ps budget. These figures use placement parasitics with M6
for the clock nets, before routing. ``clock_top_root`` is 10 ps earlier than the partitions' pins, since
its stub ends in a buffer input and theirs in the views' 2 fF.

The partitions' views of this run are their placed abstracts. Their clock and scan enable pins carried
the whole unbuffered nets (1.78 pF at the slice), which put the stubs at 3.5 ns, so the top read them from
run-time copies with those pins at 2 fF and every arc moved by a tree of 300 ps at SS and 180 ps at FF,
as the partitions' trees are padded to. The tap figures above do not depend on the arcs. Timing across
the boundaries rests on those copies and is an estimate until the final views exist.

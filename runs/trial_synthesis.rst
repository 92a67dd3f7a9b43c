Trial synthesis and the in-flight table depth
=============================================

The first synthesis of every level ran on the full-size RTL with ORFS at the slow corner (``CORNER = WC``),
the partitions with an empty adder map, ``SYNTH_ARGS = -noabc`` and the LVT, RVT and SLVT flavours, the top
with the partitions as black boxes and the stock settings. Counts are from ``flow/common/cell_count.py`` on
``1_2_yosys.v`` for the partitions and from Yosys's ``stat`` for the top.

==========  ===========  ====================  =======  ======  =========  =====
Level       Estimate     Cells (synthesized)   Flops    Macros  Cell area  SLVT
==========  ===========  ====================  =======  ======  =========  =====
cta_slice   22,000       26,548                6,118    9       3,685 um2  20.6%
cta_elig    20,000       23,277                2,699    4       2,920 um2  20.6%
cta_top     11,000       26,523                9,334    none    4,476 um2  (RVT)
==========  ===========  ====================  =======  ======  =========  =====

Unique cells come to 76,348 and placed cells to about 156,000 before clock and repair buffers, against the
estimate of 119,000. The top's count holds about 4,800 inverters that the QN-only flops need and about
2,200 synthesis buffers, which placement removes. The specification already expected the top near 18,000
cells, because the cell FIFOs of the credit loop hold 4 x 4 x 545 bits.

``IFT_DEPTH`` stays at 32. In this implementation the store-and-forward part of the table is a count of
reserved entries, and only the ``CT_ENTRIES`` cut-through entries hold fields, so the depth moves the slice
by a few dozen cells. The slice's size comes from its 545-bit landing, return and egress registers and the
128 x 8 link flops. The depth is instead fixed by the prefetcher: the largest sum of prefetch windows of a
slice within 480 Gb/s is 28 cells, and every outstanding request reserves a store-and-forward entry, so
``IFT_DEPTH - IFT_DEPTH / 8`` must be at least 28. 32 is the smallest multiple of 8 that gives that. Going
below it to reach 22,000 cells would let a 400 Gb/s port run dry, which the size estimate does not justify.

Not run: a synthesis at 24 or 40 to measure the slope, since the argument above does not depend on it.

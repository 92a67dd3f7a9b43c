Design review
=============

The plan was reviewed before design work by engineers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it step by step, recomputed its budgets,
and reported only faults that they could show with a failing case. That first round is numbered by kind
of fault: O for ordinary operation, L for limits, errors and mode changes, and B for budgets. Cases found
later, as the design went on, were worked through in the same way and are numbered R. The plan was fixed
after the first round and again after each later case. The fixes stand in the *Interface* chapter and in
the *Specification*.

Tests named below are runs of the top-level testbench, directed decision cases of the reference model
(replayed by the bench run ``decisions``), the Murphi models ``messages`` and ``claim``, the global route
of the top, the floorplan check, and the project's clock reports. Entries marked planned have no run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix, as now specified
     - Covered by
   * - O1
     - high
     - Port 5 has an open cut-through packet and two store-and-forward packets behind it, and the egress
       credits are withheld. The prefetcher fills the merge buffer with the store-and-forward cells, the
       cut-through packet's next cell finds no space, and the slice and the pipeline stop for good.
     - The prefetcher draws only on its own 32-cell share, within each port's window. The 96-cell
       cut-through share is reserved at the claim and is never available to the prefetcher.
     - bench run ``credits`` (egress credits withheld, then released, behind a cut-through packet), case ``withheld_egress``, ``messages`` (deadlock)
   * - O2
     - high
     - Four pipelines send 24-cell packets to a 25 Gb/s port above the occupancy threshold. Every
       store-and-forward decision takes a table entry, the 32 entries are gone in about 530 cycles, and
       all four pipelines fall to the slow port's drain rate.
     - Store-and-forward decisions take no table entry. Waiting store-and-forward packets are a count
       per port and are fetched from the buffer's per-port queue. The table holds cut-through packets
       while they stream in and store-and-forward packets from their first returned cell.
     - bench runs ``credits`` (a congested 25 Gb/s port beside full-rate traffic) and ``workload``
   * - O3
     - high
     - A store-and-forward packet is requested while its pipeline is still writing it into the buffer at
       100 Gb/s. The buffer returns cells that are not there yet, or misses its latency, and a 144-cell
       packet underruns.
     - The buffer answers a request only once the packet that holds the cell is whole, within 12 cycles.
       The lead and the prefetch windows are derived from that latency and the write arbitration's wait.
     - bench run ``saf`` (buffer model holding a 144-cell packet until it is whole), ``messages``
   * - O4
     - high
     - Two cut-through packets offer 1.67 cells per cycle to one slice. The landing takes every write for
       about 250 cycles, the prefetch returns wait, and a started store-and-forward packet underruns.
     - Writes go by need: a started packet with fewer than two cells in the merge buffer first, then the
       landing, then the return FIFO. ``ct_ready`` falls two cycles ahead of a write that the landing
       must give up. The rate limit of B2 keeps the offered rate within one cell per cycle.
     - bench run ``mixing`` (a started store-and-forward packet among cut-through streams), with the underrun check
   * - O5
     - medium
     - Port 0 at 200 Gb/s and ports 1 to 3 at 50 Gb/s all cut through from 400 Gb/s inputs. Equal
       rotation gives each stream a quarter of the writes, and port 0's packet runs 38 cycles short.
     - Admission by rate sum (B2), and the broadcast station rotates first among heads whose port is
       hungry.
     - bench run ``limits`` (200 Gb/s beside three 50 Gb/s streams), with the underrun check
   * - L1
     - high
     - ``rst_n`` pulses for 10 cycles in mid-traffic. A pipeline whose FIFO was full is left with no
       credits, 40 descriptors lose their decisions, and the egress credit count restarts while the
       egress pipeline still holds cells.
     - ``rst_n`` resets the whole core domain with the neighbours. Credit counts on both sides of every
       core interface return to their reset values together, and transfers in flight are discarded.
     - bench run ``reset`` (``rst_n`` in mid-traffic with the neighbour models resetting, transfers at R+2 ignored and at R+3 taken)
   * - L2
     - high
     - The merge buffer is one pool without reservation. A 144-cell cut-through packet from 400 to
       25 Gb/s piles up 135 cells, and a started store-and-forward packet on another port runs dry for
       about 2,600 cycles.
     - A cut-through packet needs merge credits for its pile-up, ``L - (L >> (i - e))``, plus 2, or it
       goes store-and-forward (reason 5).
     - bench run ``limits`` (merge-credit boundary beside a started store-and-forward packet), case ``merge_credit_boundary``
   * - L3
     - high
     - Port 5's store-and-forward count is 1 when a leave notice and a store-and-forward decision for the
       port meet in one cycle. The decision writes 2, the notice writes 0, one update is lost, and the
       port never cuts through again or cuts through behind a queued packet.
     - One write per port per cycle, combining the cycle's decisions and notices. Candidates are judged
       against the state from the start of the cycle.
     - bench run ``collide`` (release and decision on one port swept across the notice window), case ``decision_leave_same_cycle``, ``claim``
   * - L4
     - medium
     - A counter read is in flight when ``rst_n`` is asserted for 1 us. No acknowledge comes,
       ``hreadyout`` stays low for 500 ``hclk`` cycles, and after release the read ends OKAY. ``hresetn``
       used as a reset in ``clk`` is an unsynchronized crossing.
     - ``rst_n`` is synchronized into ``hclk`` as core ready, and while it is low the slave raises no
       request and answers ERROR. ``hresetn`` is synchronized into ``clk``. The held address and data
       registers have no reset.
     - bench run ``reset`` (each reset alone during an access, and an access in the first cycle after each), sign-off crossings check (planned with the layout)
   * - B1
     - high
     - With ``u_elig`` in the west column, a cut at mid-height is crossed by 4 x 545 = 2,180 FIFO head
       wires, against 1,491 tracks at full use beside and over ``u_elig``.
     - ``u_elig`` is the middle strip of the stack, and the outline is re-derived near 1.3:1 (about 237 x
       308 um). The west column carries the heads on about 60% of its vertical tracks. Grouping the
       stations with the FIFOs would halve the cut.
     - global route of the top with the west column's cut report (``runs/``), floorplan check in CI
   * - B2
     - high
     - Rotation over four heads gives a 200 Gb/s cut-through packet 120 Gb/s while three streams from
       400 Gb/s inputs take the rest, and it underruns by its second cell.
     - A packet cuts through only if the summed ingress rate of the slice's streaming cut-through
       packets, its own included, is at most 19 units of 25 Gb/s (reason 6).
     - bench run ``limits`` (rate boundary of 19 units, 200 plus 400 Gb/s), case ``rate_boundary``
   * - B3
     - medium
     - A slice tree at 340 ps and ``u_elig``'s at 230 ps both meet a 350 ps cap, yet with the 20 ps tap
       spread their registers are 130 ps apart. The insertion budget also added up to 550 ps, not 595 ps.
     - The H-tree takes at most 245 ps to a tap, and every tree below a tap lies in one window from 270
       to 350 ps, with the faster trees padded at their roots.
     - the clock arrivals of ``scripts/flat_timing.py``: insertion of every tree from its tap and skew across the hierarchy at SS and FF; on the routed levels of run ``cta_top_19`` it fails (trees 297 to 434 ps, insertion 667.2 ps, skew 145.7 ps at SS), and of run ``cta_top_21`` (trees 304 to 393 ps, insertion 636.2 ps, skew 100.1 ps at SS)
   * - B4
     - medium
     - With the slice's clock pin on one edge, reaching ``u_slice1`` and ``u_slice3`` from taps at the
       channel ends needs stubs of about 70 um. Their buffer delay halves at FF while the wire delay
       does not, so the 20 ps spread fails at one corner.
     - Every partition's clock pin is at the middle of its west edge, and the H-tree's ends lie in the
       west column level with channels A and C.
     - the clock arrivals of ``scripts/flat_timing.py``: spread of the six taps at SS and FF; on the routed levels of run ``cta_top_19`` it fails (39.9 ps SS, 46.4 ps FF, ``u_elig``'s tap the earliest), and of run ``cta_top_21`` (31.7 ps SS, 46.9 ps FF, the top's own root and ``u_elig``'s tap 20 to 30 ps before the slices'); before routing, run ``cta_top_3``
   * - R1
     - high
     - A slice requests a cell of a port whose packet is still entering the buffer. Returns came back in
       request order, so every later request of the slice, for every other port, waits behind it, and
       started packets on those ports run dry.
     - The buffer answers the requests of one port in order and those of different ports in any order,
       so a request waits only for its own port's queue.
     - bench run ``saf`` (a packet still entering the buffer does not block another port)
   * - R2
     - high
     - A cut-through packet's last cell has arrived and the port's claim is released while its cells are
       still draining. A second cut-through packet to the port is admitted, but its cells cannot leave
       until the first packet's have, so it piles up more than its computed need and the merge credits
       undercount.
     - The claim is held until the last cell has left on the egress, and the leave notice returns the
       merge need, so a port has at most one open cut-through packet. The table entry and the rate
       still return when the last cell is written.
     - bench run ``mixing`` (a port held while its packet is still in the merge buffer: reason 4, then 2), case ``back_to_back``
   * - R3
     - medium
     - A port receives one-cell store-and-forward packets. Each packet is fetched only after the
       previous one has been released or started, so each waits a whole buffer round trip of about
       18 cycles, and the port runs far below line rate.
     - Requests run by credit per port against the port's prefetch window, across packet boundaries, and
       a request may wait in the buffer while the port's queue is empty. A port in step starts each packet
       on the window less a round trip.
     - bench run ``saf`` (one-cell store-and-forward packets at line rate on 400 Gb/s ports; step
       ``saf_rate`` with packets shorter than the window at 400, 200 and 100 Gb/s)
   * - R4
     - high
     - Four candidates for different ports of one slice arrive in one cycle with one free table entry.
       Each is judged against the same slice credits, all four are granted, and the slice's entries and
       merge credits are overspent.
     - Each candidate is judged after the table entry, merge need and rate of every higher-priority
       candidate of the same slice, granted or not, are subtracted.
     - bench run ``collide`` (four same-cycle candidates with one free table entry), case ``table_entry_wait``, ``claim``
   * - R5
     - high
     - Store-and-forward cells fill part of the merge buffer while ``cta_elig`` still counts all 128 cells
       as merge credits. A large cut-through pile-up is admitted, and the buffer runs out of space under
       a started packet.
     - The merge buffer is split into a 96-cell cut-through share, which ``cta_elig`` accounts for, and a
       32-cell store-and-forward share, which the prefetcher keeps.
     - bench run ``mixing`` (a 96-cell pile-up admitted beside a store-and-forward packet), cases ``saf_share_split`` and ``merge_credit_boundary``
   * - R6
     - high
     - A 25 Gb/s port and a 400 Gb/s port share a slice. The slow port is sent cells faster than it
       drains them, its cells waiting in the egress pipeline hold all eight shared credits, and the fast
       port's started packet underruns.
     - Each port is paced at its configured speed with at most two cells of allowance, and the egress
       pipeline returns a credit when it moves a cell into the port's own buffer of at least 8 cells. A
       port whose cell the egress holds past its credit's time goes after every other ready port.
     - bench runs ``credits`` (a 25 Gb/s port beside a 400 Gb/s port; step ``pacing_cap`` with a 400 Gb/s
       port draining 2 and 3-cell packets below its speed) and ``workload``, with the pacing and underrun checks

The first round also recomputed these and found them to hold: the decision latency of 5 cycles against 6
and the cut-through latency of 6 against 8 (7 since the broadcast station ends in a register), the 4-cell
and 8-credit loops, the time left inside for the port budgets (607.7, 554.7 and 447.7 ps before the
derate), the SRAM paths with the 10% derate, the 1,737 return and request wires over ``u_slice0`` on 2,578
M7 tracks, the IR split adding up to 2%, the case analysis on ``scan_en`` in both modes, and the one-cycle
reset offset between the levels.

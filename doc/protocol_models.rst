Protocol model checks
=====================

The claim, notice, release and credit protocol is checked in two Murphi models, which ``make model``
builds with Rumur and runs outside CI. The claim model steps cta_elig one clock cycle at a time, with its
descriptor queues, per-port and per-slice state, the rotation and the wait for a table entry. It checks
that no credit goes negative or above its reset value, that every count stays exact when decisions and
notices meet, and that no descriptor is lost, repeated or decided out of order. The message model lets
the pipelines, cta_elig, one slice, the buffer and the egress pipeline exchange their messages in any
order. A message that its receiver does not expect is an error. It checks that two pipelines never
stream to one port, that a port has at most one open cut-through packet, that every cell reaches the
egress in decision order, that all credits are conserved, and that every packet can still leave from
every reachable state, also after egress credits were withheld.

==============  ===============================================  =========  ===========  ======
Model           Size                                             States     Rules fired  Time
==============  ===============================================  =========  ===========  ======
``claim``       2 pipelines, 2 ports, 2 table entries,           177,216    850,560      29 s
                3 packets in flight
``messages``    2 pipelines, 2 ports, 2 packets in flight,       1,313,940  5,145,219    68 s
                packets of 1 to 3 cells
==============  ===============================================  =========  ===========  ======

Times are for two threads. Each finding below names the directed case that covers it.

Arrive before leave
-------------------

When the two notices of a packet were allowed different delays, the message model delivered the leave of
a one-cell cut-through packet to cta_elig before its arrive. cta_elig cleared the claim and returned the
merge need, and the arrive that followed found no open packet on the port. Had a new packet claimed the
port in between, the late arrive would have returned that packet's table entry and rate. The slice sends
a packet's leave at least one cycle after its arrive, because a cell is read at the earliest in the cycle
after its write, and ``rel_arrive_*`` and ``rel_leave_*`` reach cta_elig's update through the same number
of registers. A packet's arrive is therefore always applied before its leave. The case
``arrive_then_leave`` checks that the table entry and the rate come back with the arrive, while the merge
need and the port come back only with the leave.

Store-and-forward share
-----------------------

With the prefetch rules as first written, the message model stopped for good. Two ports had each
requested one cell of a two-cell packet, the two cells filled the share, and neither packet could reach
its lead. In the full design the same happens to two 400 Gb/s ports with long packets, 16 cells each
against leads of 20. The message model resolves it with a reservation of a port's whole window in the
store-and-forward share, taken when the unreserved part covers the window and given back when the port
has no cell left to fetch and none requested and not yet sent.

The design keeps no reservation. While the share is full and no request is outstanding, the release
scheduler starts the waiting packets with the cells they have, so the share is never held by leads that
cannot grow. This happens only while the windows of the ports being fetched add up to more than the
share, which needs active ports above 480 Gb/s in one slice, against the integration notes, and no cell
is lost. The case ``saf_share_split`` sends 48-cell packets to three 400 Gb/s ports of one slice at once:
all three have requests outstanding (windows of 60 cells against the share of 32), and a packet starts
with 11 of its cells. Below 480 Gb/s the windows add up to at most 28 cells, so the rule never applies.

Cells to fetch
--------------

The decision notice lanes carry no sequence number, and the store-and-forward notices for one port in one
cycle come on the lanes of different pipelines, so the slice cannot tell their order. It needs none. It
adds the length of every store-and-forward notice to the port's count of cells to fetch, asks for cells
only while that count is not zero, and takes the order from the buffer's queue. A request is then never
outstanding beyond the cells of decided packets, so no reservation is held by a request that only a later
packet could answer.

Needs of a slow candidate
-------------------------

The merge need ``L - (L >> (i - e)) + 2`` is not defined when the ingress port is slower than the egress
port, yet such a candidate still counts against the lower-priority candidates of its slice. The claim
stage takes its shift as zero, which gives a need of 2 cells, and counts its rate of ``2**i`` units. The
case ``slow_candidate_need`` puts a slow candidate ahead of one whose need is then 1 cell too many, and
ahead of one that fits exactly.

Waiting candidates and their port
---------------------------------

A waiting candidate has neither cut through nor gone store-and-forward, so it makes its port neither held
nor queued for the lower-priority candidates of the same cycle. It does take its table entry from them,
so a lower-priority candidate for the same slice that passes reasons 7 to 6 waits as well. When an entry
comes back, the first waiting candidate in rotation order cuts through, and one for the same port behind
it goes store-and-forward with reason 4. The cases ``table_entry_wait`` and ``waiting_same_port`` cover
the release order and the shared port.

Returned amounts
----------------

cta_elig keeps the merge need and the rate of each open cut-through packet with the port's claim, and the
notices return exactly these amounts. Recomputing them from the speed registers when the notice arrives
would return a different amount after a speed write, and the slice's credits would drift. Both models
keep the amounts with the claim and check the credits against the open packets in every state.

End of a claim
--------------

The claim of a port ends with the leave notice, which the slice sends when it presents the packet's last
cell. The next packet of the port can therefore be decided while that cell is still on its way to the
egress pipeline, which the message model first reported as a cut-through packet decided behind another
one. Order is kept because the slice presents the cells of one port in decision order and the egress
interface keeps them in order. The case ``back_to_back`` decides six cut-through packets for one port,
each as soon as the leave of the one before is sure to be seen. The case ``decision_leave_same_cycle``
presents decisions for a port throughout the window in which its leave notice arrives, once after a
store-and-forward packet and once after a cut-through packet, and then checks that the count and the
merge credits came back exactly.

What the models leave out
-------------------------

The claim model has two pipelines instead of four and one slice with two ports, at most three packets in
flight and two descriptor credits per pipeline. Sequence numbers and descriptor tags are kept modulo 2. The
input station register, a pure delay, is left out. Speeds, the threshold and ``bf_state`` are folded into
a slow class per descriptor and one blocking input per cycle, and the slice sends at most one arrive and
one leave notice per cycle.

The message model has no time. It covers every order of events, but not the latencies, the notice timing
windows, egress pacing, hungry ports, the station's rotation or the write priorities of the merge buffer,
so it does not show underrun or a slow port holding egress credits. At most two packets are in flight, so
a cut-through packet with two store-and-forward packets behind it on one port is left to the case
``withheld_egress`` and the testbench. The slice takes the decision notice in the same step as the
decision, since its lane is far shorter than the path of the first cell. The speed, queue and threshold
reasons are one nondeterministic choice, the merge need is 1 or 2 cells of a 2-cell share, and every
credit is scaled down (one cell credit, one egress credit, one table entry, 2 rate units, a 2-cell
store-and-forward share with windows of 2 cells, and two store-and-forward table entries). Resets are not
modeled.

Slice: the RTL of the first release repair, stopped in detailed route
=====================================================================

Run 16 built the slice from an intermediate state of the RTL after commit ``668953e``: the release
scheduler by rotation alone among every ready port at one credit or none, the return limit behind an own
open cut-through packet at two cells, and a port in step once its whole window was requested (``make
BACKEND_THREADS=6 PARTITION_THREADS=6 cta_slice cta_slice-global-route``, then ``cta_slice-backend``, 6
threads, beside ``cta_elig``'s run 19 and the top's run 27). That RTL underran the 400 Gb/s ports of the
bench's one-credit case (``pacing_cap``) and left short packets below line rate (``saf_rate``), so it was
not committed, and the run was stopped after the detailed route's first pass.

==================================  ==========================================================
Stage                               Run 16
==================================  ==========================================================
synthesis                           27,404 cells, 3,787.4 um2
placement, after repair             setup +37.2 ps SS, hold -0.3 ps FF
global route, after repair          setup -62.5 ps SS, TNS -1,091.0 ps, hold -15.6 ps FF, no
                                    overflow
detailed route, markers             16,101 after the first pass; stopped
==================================  ==========================================================

The worst setup paths at global route ran from the return FIFO's read pointer through its 512-bit
select into the SRAM write data of ``g_merge[7]``, with a hold delay cell (HB4xp67, 150 ps at SS) that the
global route's hold repair had put in front of the SRAM's data pin on the same path.

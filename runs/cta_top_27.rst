Top: the landing register skew on the repaired partitions' placed views
========================================================================

Run 27 takes the top from synthesis to global route with ``TOP_SKEW=1`` (``make TOP_THREADS=4
TOP_GRT_ALLOW_OVERFLOW=1 TOP_SKEW=1 top-global-route``, 4 threads, beside the partitions' runs on 12),
with the placed views of ``cta_elig`` run 19 and the slice's run 16 (the intermediate RTL; the top reads
the partitions' abstracts and timing views only, and the pins are the same). The top's own RTL is that of
commit ``668953e``.

The skew stage put 35 of the 36 landing register bands one buffer later (the 36th kept its hold). The
global route, after the repair and its second route:

=================================  ==========================  ==========================
Global route, after repair         run 27                      run 26, ``TOP_SKEW=1``
=================================  ==========================  ==========================
setup at SS                        -40.7 ps, TNS -158.1 ps     -10.1 ps, TNS -36.9 ps
endpoints failing at SS            14                          7
hold, clk at SS and FF             +11.4 ps, +3.7 ps           +22.1 ps, +6.3 ps
overflow (layer table)             600 (614 before repair)     903
=================================  ==========================  ==========================

The worst endpoints are the buffer returns into ``u_slice3`` (``bf_rd_data[3]`` -40.7 ps,
``bf_rd_sb[1]`` -14.7 ps, ``bf_rd_sb[0]`` -11.8 ps) and landing registers of ``u_broadcast0`` and
``u_broadcast3`` (-25.0 ps and less). The overflow lies over ``u_slice3`` (215 horizontal), in the
channels and margins (157) and over ``u_slice2`` (99), on the stations' ``ct_data`` and the egress data of
slices 1 to 3. The repair took 84 minutes on a loaded machine (the partitions' detailed routes on 15
threads beside it). The run was not routed in detail: the top's detailed route needs about 30 GB and 9
threads, which the partitions' routes held.

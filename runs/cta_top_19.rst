Top level: routed against abstracts obstructed over their outlines
==================================================================

Run 19 takes the top of commit ``b561661`` from the floorplan again, on 6 threads, with the partitions'
abstracts read through copies whose obstructions cover each whole outline (``abstract_lef.py``, run 18).
The slice enters with its routed abstract and timing views (run ``cta_slice_backend_11``), ``cta_elig``
with its placed ones (run ``cta_elig_backend_14`` through placement).

Tree and global route
---------------------

=============================================  ======================  ======================
Figure (the flow's own, SS setup, FF hold)     Run 17b / 18            Run 19
=============================================  ======================  ======================
tree: setup SS after repair                    -9.0 ps                 -158.9 ps
tree: tap spread SS / FF                       9.6 / 26.3 ps           14.3 / 31.6 ps
own tree below its tap, SS                     303 to 367 ps           304 to 406 ps
first global route, overflow (layer table)     1,445                   2,028
after repair, setup SS / hold FF               -141.9 / -13.1 ps       -128.4 / -5.1 ps
after repair, overflow (layer table)           1,511                   2,186
  in the flow's own count                      1,173                   1,903
  of it in the channels, horizontal            834                     1,148
stage time                                     1,804 s (4 threads)     2,159 s
=============================================  ======================  ======================

With the obstructions over the whole outline the channels lose the 2.1 um strip along each slice's south
edge, where runs 17 and 18 had routed, and the horizontal overflow in the channels grows by a third;
the landing data (``ct_data``) and the repair's buffers cross most of it, as before. The tree step reads
the routed slice's timing view, whose clock pin loads the tap differently from the placed view's
(``placed_view.py``), and its worst path after repair is a buffer return into ``u_slice3``
(``bf3_rd_data[510]``, -158.9 ps), whose input port drives the wire to its first buffer itself (236 ps).
After the repair at global route, 65 endpoints are short at SS, the worst ``u_slice3/bf_rd_sb[0]``
(-128.4 ps), buffer requests (``bf3_req_addr``, -105.7 ps) and returns; two hold endpoints are short at
FF (-5.1 ps at ``bst_queued[27]``).

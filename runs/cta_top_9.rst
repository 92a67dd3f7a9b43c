Top level: first detailed route (stopped) and the GDS stage
===========================================================

Detailed routing was tried on run 8's global route, taken before the repair that follows it, on two
threads while the flow's own global-route stage ran its repair. Pin access took 19 min 10 s for the 6,364
pins of 387 instance patterns, most of them on the partitions' edges, and track assignment 46 s. The
first pass then reached 10% in 19 min 32 s with 14 GB of memory::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:19:32, memory = 13911.69 (MB).

At that rate the first pass alone takes about three hours on two threads of a busy machine, and the
run was stopped. ``detail_route.tcl`` now sets the layers through ``set_routing_layers`` (the router
refuses ``-bottom_routing_layer``), ends after 30 passes instead of 64, and reads the SS timing views,
which ``write_verilog -remove_cells`` needs.

The GDS stage was tried on the same run's DEF, with no partition layout yet: ``make top-gds-partial``
merges the top with the partition layouts that exist and leaves the others as empty cells
(``GDS_ALLOW_EMPTY``), and writes ``final_partial.gds`` and its picture. The merge streamed the cells,
the grid and the two empty partition masters, and found no orphan cell. ``def2stream.py`` takes the
format from the file name, so the part file is now written as ``*.part.gds``. ``final.gds`` needs both
partitions' ``final.gds`` and is never made without them.

Not run: detailed routing to the end, fill, the final extracted timing of both modes at both corners,
the merged GDS with the partitions and the routed picture.

# Essequibo-CTA

Essequibo-CTA is the cross-pipeline cut-through arbiter of a four-pipeline 1.6 Tb/s switch, built in ASAP7 at
937.5 MHz. For every packet it decides whether the cells stream straight from the ingress pipeline to the egress
port or go to the shared buffer, and four egress slices merge both kinds of traffic and release each port's packets
in decision order. The block is a top level, `cta_top`, with two hardened partitions: the egress slice `cta_slice`,
placed four times with nine 128 x 64 SRAMs each, and the eligibility partition `cta_elig` with four 64 x 64 SRAMs.

**Status: not signed off.** The design is at its trial netlist: RTL, testbench, protocol models and the flow
through placement at every level are in place, and every level has its clock tree; routing and the whole sign-off run
are the next work.
Figures below name the commit or run that made them.

![Placed cta_top](doc/images/cta_top_placed.png)

The placed top (run `cta_top_2c`): the four slices and `u_elig` (blue) stacked against the east edge, and the west
column's global-route usage from green (low) to red (high). Drawn by `flow/cta_top/picture.py`.

## Targets and measured results

Figures are from the runs named, on commit `d41d20e` (bench, mutants, coverage, from the CI script) and on the flow runs recorded
in `runs/` (placement). Nothing below is signed off: no level has been through a whole `signoff run` yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cell rate, workload run | 4.0 cells per cycle | 3.831 | bench `workload` | open, see below |
| Descriptor rate, workload run | 4.0 per cycle | 4.000 | bench `workload` | met |
| Cell throughput | 1,920 Gb/s | 1,839 Gb/s | from the cell rate | open |
| Decision latency | 6 cycles | 5 | bench `latency` | met |
| Cut-through latency | 8 cycles | 6 | bench `latency` | met |
| Bench runs passing | all 12 | 12 at every level | `signoff --only bench` | met |
| Coverage, lines and branches | 90% | 100% and 99.7% | `signoff --only coverage` | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 and 17 (default draw; 22 of 30 with `--seed 2`) | `signoff --only mutants` | met |
| Placed setup at SS, 937.5 MHz, 5% OCV | -53 ps (this stage) | slice +27.5, cta_elig -51.6, top +19.6 ps | placement runs | met for this stage |
| Setup and hold, routed, SS and FF | 0 ps | not reached | | open |
| Outline near 1.3:1 | 1.3:1 | 252.3 x 326.4 um, 1.29:1 | `cta_top_1` | met |
| Partition utilization | 56% | 56% at synthesis, 60.6% and 61.3% placed | placement runs | met at the outline |
| Channels between partitions | 10 um | 8 um | `cta_top_1` | met |
| SLVT share | 32% of cells | slice 16.3 to 18.6%, cta_elig 14.4% | `scripts/vt_share.py` | met so far |
| Tap arrival spread | 20 ps | 11.1 ps SS, 10.9 ps FF (placement parasitics) | `cta_top_3` | met before routing |
| Insertion to a tap | 245 ps | 240.4 ps SS | `cta_top_3` | met before routing |
| Insertion, whole | 595 ps | not measured flat | | open |
| Skew across the hierarchy | 100 ps | not measured flat | | open |
| Hold buffers | 10% of cell area | slice 11.1% after the tree | `cta_slice_backend_1` | open |
| Static IR drop | 1% per level | not run | | open |
| DRC, LVS, antennas | clean | not run | | open |

## Using the repository

Test command (what CI runs, about 20 minutes on 15 idle cores):

    make test

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the claim stage and the message protocol (needs Debian's `rumur`; outside CI) |
| `make cta_slice`, `make cta_elig` | a partition through synthesis, floorplan, placement and its timing views |
| `make top-place` | the top through placement, with the partitions' abstracts |
| `make ci-flow` | the slice through global placement, with the floorplan and scan check |
| `python3 model/gen_cases.py` | regenerates the directed decision cases in `tests/cases/` |
| `python3 scripts/design_files.py` | regenerates `designs/*.json` from the RTL and bench file lists |

Tools needed, all installed on the project's machines: the sign-off command `signoff`, Verilator, Yosys with
`read_slang`, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts (ASAP7 platform), KLayout, Python 3 with pytest,
and Rumur for `make model`. Only `signoff run` giving SIGNOFF PASS counts as sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/`, `tests/` | the Python reference model, its tests, the directed cases and the project checks' fault tests |
| `murphi/` | the protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's Tcl stages per level |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, budgets, protocol models, design review, integration notes |
| `runs/` | the run table and records |

## Open items

The trial netlist is complete. The physical flow is past the clock tree at every level, with routing started and
stopped on overflow in the partitions; what stands open is listed here and in `signoff/pending`.

- **Cell rate.** The workload run measures 3.831 cells per cycle against the limit of 4.0. The specification's
  rate admission lets a slice stream at most 19 units of 25 Gb/s (475 Gb/s), which caps four slices at 3.958
  cells per cycle, and a slice's rate comes back only after the last cell's arrive notice. The limit asks for
  the full 480 Gb/s per slice, which no mix of port speeds reaches under that rule.
- **Slice routing.** The slice's first global route after the tree overflows by 6,596, three quarters of it
  horizontal on M2 and M4 under the egress and landing buses, and reads -552 ps at SS with global-route
  parasitics (`runs/cta_slice_backend_2.rst`). The egress register's placement and the density by the east
  edge are the next fix; detailed routing waits for it.
- **cta_elig after the tree.** The candidate registers' clock gates take the whole claim decision as their
  enable, and the tree's balancing of gated branches costs about 170 ps on that check (-166 ps,
  `runs/cta_elig_backend_1.rst`). The enable needs to leave the claim path in the RTL.
- **Top after the tree.** Repair with the tree built reads -93 ps of setup at SS on the broadcast stations'
  select (``ct_hungry`` from the slice through the rotation and a five-level select into ``ct_data``) and
  -29.3 ps of hold with hold repair at its 10% cap (`runs/cta_top_4.rst`).
- **Hold buffers.** The slice's first hold repair used 11.1% of cell area, over the 10% target, most of it on
  ports whose minimum input delay is 0 against the mean clock arrival.
- **Not yet run.** Routing and GDS of every level, the whole sign-off run, flat timing across the levels, the
  insertion and skew report of the flat tree, static IR drop, DRC and LVS.
- **Known weaknesses.** The random stress of the slice with store-and-forward mixed in still shows cut-through
  underruns when buffer returns crowd out landing writes; pacing prefetch requests at the port's speed is the
  candidate rule. Bench random seeds 17 and 20 (not in the sign-off set) fail on a station credit wait. A
  second draw of mutants (`--seed 2`) catches 22 of 30. The Murphi message model stops at two packets in
  flight.
- **RTL freeze** has not been declared.

# Essequibo-CTA

Essequibo-CTA is the cross-pipeline cut-through arbiter of a four-pipeline 1.6 Tb/s switch, built in ASAP7 at
937.5 MHz. For every packet it decides whether the cells stream straight from the ingress pipeline to the egress
port or go to the shared buffer, and four egress slices merge both kinds of traffic and release each port's packets
in decision order. The block is a top level, `cta_top`, with two hardened partitions: the egress slice `cta_slice`,
placed four times with nine 128 x 64 SRAMs each, and the eligibility partition `cta_elig` with four 64 x 64 SRAMs.

**Status: not signed off.** RTL is frozen at commit `40df14b`. Both partitions were re-floorplanned, and
their global routes now finish without overflow. The slice is routed with 3 router markers left at one SRAM's
pins, and its GDS and views at SS, TT and FF are written (run
`cta_slice_backend_5c`, detailed route and final by the scripts of `ae75fb6`); it misses setup by 83.8 ps
at SS, and the ECO stage was not run on it.
`cta_elig`'s detailed routing did not converge at pin access and was stopped. The top was globally routed
without overflow on the earlier placed views of the partitions. No level has had a whole `signoff run`.
Figures below name the commit or run that made them.

![Routed cta_slice](doc/images/cta_slice_routed.png)

The routed slice (run `cta_slice_backend_5c`): the nine merge-buffer SRAMs (hatched) in one row along the
south edge, the logic in the band above them and in the gaps at their west sides. The landing, return and
egress buses have their pins on the north edge above their SRAMs. Drawn by `flow/common/picture.py` from
the slice's GDS.

## Targets and measured results

Bench, coverage and mutant figures are from the CI script on commit `ae75fb6` (the second mutant draw from `signoff --only mutants --seed 2`); layout figures from the runs
named, recorded in `runs/`. Nothing below is signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cell rate, workload run | 4.0 cells per cycle | 3.831 | bench `workload` | open, see below |
| Descriptor rate, workload run | 4.0 per cycle | 4.000 | bench `workload` | met |
| Cell throughput | 1,920 Gb/s | 1,839 Gb/s | from the cell rate | open |
| Decision latency | 6 cycles | 5 | bench `latency` | met |
| Cut-through latency | 8 cycles | 6 | bench `latency` | met |
| Bench runs passing | all 12 | 12 at every level | `signoff --only bench` | met |
| Coverage, lines and branches | 90% | 99.8% and 99.4% (two points of the queue bypass uncovered) | `signoff --only coverage` | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 26 and 17 (22 of 30 with `--seed 2`) | `signoff --only mutants` | met |
| Global route without overflow | 0 | slice 0, cta_elig 0, top 0 (placed views) | `cta_slice_backend_4e`, `cta_elig_backend_6c`, `cta_top_8` | met at this stage |
| Setup and hold, routed slice, SS and FF | 0 ps | func -83.8 ps SS (TNS -27.0 ns), hold -5.6 ps FF; shift met; extracted, before any ECO | `cta_slice_backend_5c` | open |
| Router markers, slice | 0 | 3, at `g_merge[3]`'s M4 pins | `cta_slice_backend_5c` | open |
| Setup and hold, cta_elig and top | 0 ps | cta_elig -57.7 ps SS at global route; top -14.2 ps SS after the tree | `cta_elig_backend_6c`, `cta_top_8` | open, not routed |
| Outline near 1.3:1 | 1.3:1 | strips 193.0 x 62.37 um and 193.0 x 41.85 um from the freeze's netlists; die 252.3 x 326.7 um, 1.29:1 | specification, *Floorplan* | met on paper |
| Partition utilization | 56% | 55.8% at the floorplan, cells and macros over the core | floorplan logs | met |
| Channels between partitions | 10 um | 8 um; the strips stop 4.3 um short of the east edge, so `scripts/channel_widths.py` fails | `cta_top_8` | open |
| SLVT share | 32% of cells | slice 15.9% routed | `scripts/vt_share.py`, `cta_slice_backend_5c` | met in the slice |
| Hold buffers | 10% of cell area | slice 6.03% routed; top 4.9% plus 3.0% of ingress delay cells | `cta_slice_backend_5c`, `cta_top_8` | met so far |
| Tap arrival spread | 20 ps | 11.1 ps SS, 10.9 ps FF (placement parasitics) | `cta_top_3` | not measured flat |
| Insertion, whole, and skew across the hierarchy | 595 ps, 100 ps | not measured on routed levels | | open |
| Static IR drop | 1% per level | not run | | open |
| DRC, LVS | clean | not run | | open |

## Using the repository

Test command (what CI runs, about 20 minutes on 15 idle cores):

    make test

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the claim stage and the message protocol (needs Debian's `rumur`; outside CI) |
| `make cta_slice`, `make cta_elig` | a partition through synthesis, floorplan, placement and its timing views |
| `make cta_slice-backend`, `make cta_elig-backend` | a partition's tree, global route (stops on overflow), detailed route, ECO, final views, timing reports and GDS |
| `make signoff` | every level to GDS, the sign-off command on each, then the project's checks (`scripts/signoff.sh`) |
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
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/`, `tests/` | the Python reference model, its tests, the directed cases and the project checks' fault tests |
| `murphi/` | the protocol models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | synthesis settings and the project's Tcl stages per level |
| `signoff/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | specification, interface, budgets, protocol models, design review, integration notes |
| `runs/` | the run table and records |

## Open items

Every item stands here and, where the sign-off command judges it, in `signoff/pending`.

- **Cell rate.** The workload run measures 3.831 cells per cycle against the limit of 4.0. The specification's
  rate admission lets a slice stream at most 19 units of 25 Gb/s (475 Gb/s), which caps four slices at 3.958
  cells per cycle, and a slice's rate comes back only after the last cell's arrive notice. The limit asks for
  the full 480 Gb/s per slice, which no mix of port speeds reaches under that rule.
- **Mutants.** The claim-stage rework changed the draw. A new step of the `collide` run (a waiting candidate
  charged against a later same-slice candidate of a lower priority) brings it to 26 of 30 and 17 of 20.
  Three survivors change nothing the specification fixes at the pins, by argument and not by proof: `touched`
  held on only keeps a port's state clock running, a queue SRAM's read enable held on only adds reads whose
  data is never taken, and `count_many` held on needs a leave on a port whose count is zero. The return
  FIFO's sideband bit, the write control's `late_idle` (two slices) and a cell-count bit survive; they only
  move `ct_ready`, which the 24-cycle prefetch window hides at the egress. A second draw (`--seed 2`) catches
  22 of 30.
- **cta_elig routing.** Global routing finishes without overflow, but the detailed router left 20,998 markers
  after its second pass, at pin access on M1 and M2, where the claim logic fills about two thirds of the 130 um
  of the strip west of the SRAMs (`runs/cta_elig_backend_6.rst`). The next run spreads the cells (band blocked
  above the eastern queues only, lower density, padding). Without a routed layout there are no final views of
  `cta_elig`, so the top cannot be assembled.
- **Top.** Global route without overflow after the tree (run `cta_top_8`) used the first placed views, with the
  slice's buses still on its west and east edges; the slice's pins have moved to its north edge since, and the
  top's pins and egress wiring must follow. Setup is -14.2 ps at SS after the tree and -74.9 ps on the station
  selects at global route. The top's own tree lies at 249 to 398 ps against the window of 270 to 350 ps, the
  strips stop 4.3 um short of the east edge, and the H-tree's nets carry their buffers' names, which the SPEF
  reader of the flat timing takes for pins. Detailed routing of the top was tried and stopped.
- **Synchronizer in a chain.** `top_ahb_slave` ties the reset of `u_acknowledge_sync` high, so its two stages
  become plain flops and the floorplan swaps them into top chain 24 (not at its end). The interface chapter keeps
  synchronizer stages out of the chains; the fix is an RTL change after the freeze, with this report as reason.
- **Slice.** Routed with 3 markers at `g_merge[3]`'s M4 pins; setup -83.8 ps at SS on the cell lists' link
  registers (-34.1 ps at global route), hold -5.6 ps at FF, and the tree's latest sinks at 362.4 ps, over the
  window's 350 ps. The ECO stage, which repairs on the extracted parasitics and routes the markers' nets
  again, was not run, nor the slice's sign-off run (`runs/cta_slice_backend_5.rst`). A first detailed route
  stopped in fill (`DPL-0050`) without a database; the flow now fills with every flavour.
- **Not yet run.** The whole `signoff run` of any level, `make signoff` (so its wall time is not recorded), flat
  timing and the clock report across the routed levels, static IR drop with the M7 source points, DRC and LVS.
- **Known weaknesses.** The random stress of the slice with store-and-forward mixed in still shows cut-through
  underruns when buffer returns crowd out landing writes; pacing prefetch requests at the port's speed is the
  candidate rule. Bench random seeds 17 and 20 (not in the sign-off set) fail on a station credit wait. The
  Murphi message model stops at two packets in flight. The fault tests of the flat-timing and channel checks use
  small hand-written netlists, SPEF and DEF under `tests/faults/`.

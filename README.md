# Essequibo-CTA

Essequibo-CTA is the cross-pipeline cut-through arbiter of a four-pipeline 1.6 Tb/s switch, built in ASAP7 at
937.5 MHz. For every packet it decides whether the cells stream straight from the ingress pipeline to the egress
port or go to the shared buffer, and four egress slices merge both kinds of traffic and release each port's packets
in decision order. The block is a top level, `cta_top`, with two hardened partitions: the egress slice `cta_slice`,
placed four times with nine 128 x 64 SRAMs each, and the eligibility partition `cta_elig` with four 64 x 64 SRAMs.

**Status: not signed off.** RTL was frozen at commit `40df14b`; five changes followed, each with its reason
in the specification's *RTL freeze* section: the release scheduler's rotation at one credit left (commit
`63a63a6`, a failing test), a clock gate for each bank's egress register (`3b6219b`, sign-off run 3's port
skew), the broadcast station's output register (`0bea876`, the top's setup miss of 429.4 ps on the station
path; cut-through latency 7 edges against 8), a 13-bit store-and-forward count in `cta_elig` (`ead6be0`, a
failing test: with all 4,096 sequence numbers of a port in use the 12-bit count wrapped and a packet cut
through ahead of stored ones) and the reset of the AHB acknowledge synchronizer (`555614a`, the scan report
that found its stages in a chain). The RTL assertions now wait for their module's reset, so that gate-level
runs from random start states pass (`7b93a29`).

The slice (run `cta_slice_backend_11`: the committed flow's 17-pass route, 12 markers, and an ECO that
adds slew buffers and delay cells on the routed database) ends its sign-off run 6
(`runs/cta_slice_signoff_6.txt`) OPEN with 25 checks passing: setup and hold at every corner in both
modes, electrical, DRC, gate-level, RTL, bench, coverage and mutants among them. It fails only on the
router's 12 markers on M4 (nine SRAM clock wires against the macros' obstruction, and one short at
`g_merge[1]`'s data pins, which LVS reports too) and on the recorded figures, each in `signoff/pending`.
`cta_elig` (run `cta_elig_backend_14`) now routes to the end: seventeen passes take its markers from 12,904
to 6, and an ECO by flavour meets setup; its sign-off run 3 (`runs/cta_elig_signoff_3.txt`) passes 24
checks and fails on the 6 router markers (two M2 shorts, also in LVS) and one DRC spacing error beside
them, and the record row. The full-size top is laid out for the first time with the current RTL (run
`cta_top_19`: registered station, 5.4 um grid, egress port buffers, abstracts obstructed over their whole
outlines): five bounded passes of detailed routing take its markers from 30,966 to 599, 479 of them in the
16 um margin north of `u_slice0`, and its GDS is merged with slice run 11 and `cta_elig` run 14. The top
has had no sign-off run on this layout. Figures below name the commit or run that made them.

![Routed cta_slice, run 11](doc/images/cta_slice_backend_11.png)

The slice of run `cta_slice_backend_11` after its ECO (the layout of sign-off run 6): the nine SRAMs
(hatched) along the south edge, the logic in the band above them and in their west gaps. Drawn by
`flow/common/picture.py` from its GDS.

![Routed cta_elig](doc/images/cta_elig_routed.png)

`cta_elig` of run `cta_elig_backend_14` (seventeen passes and the ECO by flavour, the layout of its
sign-off run 3): the four descriptor queue SRAMs at the east end, the claim and port logic west of them.
Drawn by `flow/common/picture.py` from its GDS.

![Assembled cta_top](doc/images/cta_top_routed.png)

The assembled top (run `cta_top_19`, five passes of detailed routing, 599 markers left, fill): the west
column with the top's own logic, and the five strips flush with the east edge, north to south `u_slice0`,
`u_slice1`, `u_elig`, `u_slice2`, `u_slice3`, drawn from the merged GDS by `flow/cta_top/final_picture.py`.
The slices in it are run `cta_slice_backend_11` and `cta_elig` is run `cta_elig_backend_14`.

## Targets and measured results

Bench figures are from the sign-off command's bench runs on commit `836245a` (the RTL and bench are
unchanged since), mutant figures from its mutants runs on `555614a` (top) and `836245a` (`cta_elig`); the
slice's rows marked sign-off run 6 come from the layout of run `cta_slice_backend_11` (commit `0be8d02`,
`runs/cta_slice_signoff_6.txt`), `cta_elig`'s from its sign-off run
3 on run `cta_elig_backend_14` (`runs/cta_elig_signoff_3.txt`), and the top's from run `cta_top_15` with
its partial sign-off run (`runs/cta_top_signoff_1.txt`) and from run `cta_top_19`; others from the runs named, recorded in `runs/`. Nothing below is signed
off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cell rate, workload run | 4.0 cells per cycle | 3.819 (3.831 before the station register) | bench `workload` | open, see below |
| Descriptor rate, workload run | 4.0 per cycle | 4.000 | bench `workload` | met |
| Cell throughput | 1,920 Gb/s | 1,833 Gb/s | from the cell rate | open |
| Decision latency | 6 cycles | 5 | bench `latency` | met |
| Cut-through latency | 8 cycles | 7 (6 before the station register) | bench `latency` | met |
| Bench runs passing | all 12 | 12, the mixing run with its new pacing step | `signoff --only bench` | met |
| Coverage, lines and branches | 90% | top 99.8% and 99.4%, slice 100% and 100%, cta_elig 99.1% and 97.7% | `signoff --only coverage` in CI (figures of `5349016`; the check passed again on `7deddd6`) | met |
| Mutants, all and control | top 26 of 30 and 14 of 20; 85% at a partition | top 27 and 17 (on commit `555614a`); cta_elig 28 of 30 and 20 of 20 (on `836245a`); slice passes in its sign-off runs | `signoff --only mutants` | met |
| Setup and hold, slice, both modes, SS, TT and FF | 0 ps | met (36 of 36 items; worst setup +8.6 ps, hold +2.4 ps) | sign-off run 6 on `cta_slice_backend_11` | met |
| Router markers and shorts, slice | 0 | 12 markers on M4 (nine SRAM clock wires against the macros' obstruction, three at `g_merge[1]`), one short of `_15488_` to VDD | `cta_slice_backend_11`, sign-off run 6 | open |
| Electrical, slice | clean | no slew, capacitance or fanout over its limit; every input buffered (sign-off run 5 had 36 slews to 0.395 ns) | sign-off run 6 | met |
| Global route without overflow | 0 | slice 0 (runs 8b, 9b and 11), cta_elig 0; top 2,186 after repair with the abstracts obstructed over their outlines (1,511 in run 17b, whose placed slice abstract left a strip of each slice open); run 15's detailed route showed the M6 overflow of its day to be the global router's model | `cta_slice_backend_11`, `cta_elig_backend_9a`, `cta_top_17b`, `cta_top_19`, `cta_top_15` | open for the top |
| Detailed route, cta_elig | 0 markers | 6 after seventeen passes (12,904 after the first, 768 after the fifth); two M2 shorts among them | `cta_elig_backend_14`, its sign-off run 3 | open |
| Detailed route, slice, committed flow | 0 markers | 16,044 after the first pass, 12 from the tenth on, 12 after the ECO's route | `cta_slice_backend_9d`, `cta_slice_backend_11` | open |
| Setup and hold, cta_elig | 0 ps | met at every corner and mode (flow's own: +8.9 ps setup SS, +1.4 ps hold FF) | sign-off run 3 of `cta_elig` | met |
| Setup and hold, slice, flow's own figures | 0 ps | +7.1 ps setup SS and +6.1 ps hold FF (func); shift hold -7.0 ps FF on 15 buffer returns in the flow's own extraction, met in the sign-off run | `cta_slice_backend_11` | met at sign-off |
| Setup, top | 0 ps | -429.4 ps SS, -182.2 ps TT, -46.6 ps FF on the station path (`u_slice0/ct_ready` to `ct_data[163]`) in the layout before the station register; with it, global route reads -128.4 ps SS on buffer returns and requests (65 endpoints) and hold -5.1 ps FF | the top's partial sign-off run on `cta_top_15`; `cta_top_19` | open |
| Outline | 56% utilization, 1.3:1; die 82,420 um2 (goal) | slice 193.0 x 62.37 um at 56%; cta_elig 193.0 x 46.44 um at 50%; die 248.3 x 344.0 um (85,407 um2), 1.39:1, with a 16 um north margin | specification, *Floorplan*, `cta_top_11` | open |
| Channels between partitions | 10 um | 8 um, strips flush with the east edge | `cta_top_10` | met on the floorplan |
| SLVT share | 32% of cells | slice 17.4%; top's own cells 10.8% | `scripts/vt_share.py` on run 8 and on `cta_top_15` | met in the slice and the top |
| Hold buffers | 10% of cell area | slice 6.03%; top 2.56% | `scripts/hold_buffer_share.py` on run 8 and on `cta_top_15` | met in the slice and the top |
| Tap arrival spread | 20 ps | 14.3 ps SS, 31.6 ps FF after the top's tree (placement parasitics; 9.6 and 26.3 ps with the placed slice view) | `cta_top_19`, `cta_top_17b` | open |
| Insertion, whole, and skew across the hierarchy | 595 ps, 100 ps | not measured on routed levels | | open |
| Static IR drop | 1% per level | slice and cta_elig pass (ideal supplies on their M5 pins); top 6.82% at `u_slice3` with straps at 10.8 um (sign-off run 1); 0.85% VDD and 0.94% VSS with straps at 5.4 um in the project's stand-in model, not yet read by a sign-off run | sign-off run 6 of the slice, run 1 of `cta_elig`, the top's partial run, `scripts/partition_ir.py` on `cta_top_17b` | open for the top |
| DRC, LVS | clean | slice: DRC clean, one shorted net (sign-off run 6); cta_elig: one V4 spacing error beside its markers, two shorted net pairs (sign-off run 3); top not run | `runs/cta_slice_signoff_6.txt`, `runs/cta_elig_signoff_3.txt` | open |

## Using the repository

Test command (what CI runs, about 20 minutes on 15 idle cores):

    make test

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the claim stage and the message protocol (needs Debian's `rumur`; outside CI) |
| `make cta_slice`, `make cta_elig` | a partition through synthesis, floorplan, placement and its timing views |
| `make cta_slice-backend`, `make cta_elig-backend` | a partition's tree, global route (stops on overflow), detailed route, ECO, final views, timing reports and GDS |
| `make cta_slice-eco-signoff` | the ECO stage again on the final database with the last sign-off run's parasitics, then the stages after it |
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

- **Cell rate.** The workload run measures 3.819 cells per cycle (3.831 before the station register) against the limit of 4.0. The specification's
  rate admission lets a slice stream at most 19 units of 25 Gb/s (475 Gb/s), which caps four slices at 3.958
  cells per cycle, and a slice's rate comes back only after the last cell's arrive notice. The limit asks for
  the full 480 Gb/s per slice, which no mix of port speeds reaches under that rule.
- **Slice.** The build's slice is run `cta_slice_backend_11`, the committed flow's layout of the frozen
  outline: detailed route in 17 passes (16,044 markers after the first, 12 from the tenth on), an ECO by
  threshold flavour (setup at SS from -93.4 to +5.4 ps), then 18 buffers in front of groups of loads on
  the two nets over their slew limit and 22 delay cells in front of hold endpoints of both modes, routed
  incrementally, and the fill of the corner blockages' rows. The ECO's router stopped once on a pin
  without access point on a flop that the ECO had not touched (DRT-1231) and routed once that flop's
  nets had lost their wires (`runs/cta_slice_backend_11.rst`). Sign-off run 6 passes 25 checks; it
  fails on the 12 router markers, all on M4: the wire between each SRAM's read and write clock pins runs
  against the macro's obstruction (nine), and one net at `g_merge[1]`'s data pins is shorted to VDD
  (three markers, one short, also in LVS); and on the recorded figures (cut-through latency 7 against 6,
  cell area and wire), which are written again with `--record` once the layout is clean. A clock pin each
  on its own leaf net, so that no wire runs along the macro's edge between them, is the next step for the
  nine markers (not tried). The tree's insertion is 341.8 to 401.4 ps at SS (run 9d), above the plan's
  window of 270 to 350 ps, because the tree builder balances the register tree to the egress gates.
  Utilization of the core is 67.3% (run 9d) against 56% +- 6.
- **cta_elig.** The build's `cta_elig` is run `cta_elig_backend_14`: the 13-bit store-and-forward count,
  input buffers and a 25% slew margin, no electrical violation at global route, a detailed route of
  seventeen passes (12,904 markers after the first, 768 after the fifth, 6 after the last; 3 h 53 min on 6
  threads) and an ECO by flavour to +8.9 ps at SS. The ECO's delay cells for its six hold endpoints under
  the 6 ps margin were routed incrementally and did not converge in the ports' state region (385, 354, 354
  markers); the stage now keeps the swaps alone where the new cells' route leaves more markers than the
  detailed route did (`runs/cta_elig_backend_14.rst`), and the ECO ran with the swaps alone. Sign-off run 3
  passes 24 checks (setup and hold at every corner and mode, electrical, gate-level, mutants among them)
  and fails on the 6 router markers (two M2 shorts, also in LVS; three M3 spacings to VSS and one V4 cut
  spacing at x 38 to 45 um), one V4 DRC spacing error beside them, and the missing record row. Its tree
  reaches 367.1 ps at SS (run 12), above the plan's window.
- **Top.** The last routed layout is run `cta_top_15` (three passes of detailed routing, 3,686 markers,
  against run 8's slice and run 10b's `cta_elig`); its sign-off run without drc, lvs, gate-level, RTL and
  function checks (`runs/cta_top_signoff_1.txt`) read setup -429.4 ps at SS on the station path, hold
  -4.7 ps at FF, 129 slews, 2,180 unbuffered egress outputs, a static IR drop of 6.8% at `u_slice3` and
  the router's markers. Since then: the broadcast station ends in a register (RTL; the station path has
  +534.1 ps at placement, run `cta_top_16`); the tree step's stall inside the timing engine's search for
  inferred clock-gating checks is gone (`sta_gated_clock_checks_enabled` 0 in the layout sessions; the
  tree step takes 5 minutes); M6 and M7 straps stand at 5.4 um, where the project's stand-in model of the
  grid (`scripts/partition_ir.py`, each partition's current spread along its pins) reads 0.85% (VDD) and
  0.94% (VSS) against 3.58% at 10.8 um; each egress output keeps a port buffer held above its slice pin;
  and the top reads its partitions' abstracts with obstructions over their whole outlines, since the
  placed slice abstract left 2.1 um of the slice's south edge open to the top's M1 to M5 wires
  (`runs/cta_top_18.rst`). Run `cta_top_19` takes that flow to global route with the routed slice: 2,186
  overflows after repair (1,148 of the flow's 1,903 in the channels, horizontal, on the landing data and
  repair buffers), setup -128.4 ps at SS on buffer returns and requests, hold -5.1 ps at FF; its bounded
  detailed route (five passes, 1 h 23 min on 6 threads, 28.6 GB) leaves 599 markers, 479 of them on M6
  and M7 in the 16 um margin north of `u_slice0`, where the landing data, egress and buffer returns of all
  four slices turn from the west column (`runs/cta_top_19.rst`). A wider margin or ports spread along the
  north edge is the next step. The top's ECO, final timing and sign-off run on this layout were not run. The sign-off command's own grid model feeds each partition at the middles of
  its pin stripes (5.05% on the old grid), so its IR figure on the new grid is still to be read from a
  sign-off run.
- **Mutants.** At the top 27 of 30 and 17 of 20. Three survivors cannot change a pin, by argument and not by
  proof: a queue SRAM's read enable held on only adds reads whose data is never sampled, `count_many` held
  on needs a store-and-forward leave on a port whose count is zero one cycle after its only pending
  decision, and slice 3's `count_up[71]` held at 0 needs a list of more than 127 cells where the prefetch
  window allows 21. The return FIFO's sideband bit and the write control's `late_idle` (two slices) only
  move `ct_ready` by a cycle, and no rule of the specification fixes that cycle.
- **Not yet run.** `make signoff` end to end (its wall time is not recorded); the top's drc, lvs,
  gate-level, RTL, function, clocks, record and goals checks; flat timing, the tap spread and the insertion
  and skew across the routed levels (`scripts/flat_timing.py`); the scan shift through the chains of the
  routed netlists (run on placed netlists only: 25 of 25 chains of the assembled top, 38,967 flops, pass,
  `runs/cta_top_17.rst`).
- **Known weaknesses.** A 400G port whose short packets drain well below its speed still fills its port
  buffer and delays the cells behind it, since the egress returns credits for all ports in arrival order;
  only an allowance that follows the drain rate or per-port credits would remove that. The random stress of
  the slice with store-and-forward mixed in still shows cut-through underruns when buffer returns crowd out
  landing writes. Bench random seeds 17 and 20 (not in the sign-off set) failed on a station credit wait before the station
  register; they have not been run since. The
  Murphi message model stops at two packets in flight. The fault tests of the flat-timing and channel checks
  use small hand-written netlists, SPEF and DEF under `tests/faults/`.

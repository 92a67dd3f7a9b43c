# Essequibo-CTA

Essequibo-CTA is the cross-pipeline cut-through arbiter of a four-pipeline 1.6 Tb/s switch, built in ASAP7 at
937.5 MHz. For every packet it decides whether the cells stream straight from the ingress pipeline to the egress
port or go to the shared buffer, and four egress slices merge both kinds of traffic and release each port's packets
in decision order. The block is a top level, `cta_top`, with two hardened partitions: the egress slice `cta_slice`,
placed four times with nine 128 x 64 SRAMs each, and the eligibility partition `cta_elig` with four 64 x 64 SRAMs.

**Status: not signed off.** RTL was frozen at commit `40df14b`; two changes followed: one from a failing
test (commit `63a63a6`: the release scheduler picks by rotation alone when the slice is down to one egress
credit) and one from a report (commit `3b6219b`: each bank's egress register has a clock gate of its own,
since one gate for all 544 left 73 of them up to 90 ps late in sign-off run 3; function unchanged). Every
level has now been laid out and judged by the sign-off command, none of them clean. `cta_elig` was routed
for the first time, with its route bounded to four passes (1,200 markers left in the region of the ports'
state), and its first whole sign-off run passes 20 checks, setup at every corner among them, and fails on
the router's markers, LVS shorts, DRC beside them, hold by 3.6 and 9.3 ps at FF, slews, three unbuffered
inputs, gate-level runs stopped by an RTL assertion that fires before reset, mutants (70%) and the missing
record row (`runs/cta_elig_signoff_1.txt`). The top was routed for the first time (run `cta_top_15`, three
passes, 3,686 markers, 83 of them on M6, so the global router's M6 overflow over the partitions is its own
model) and assembled into one GDS with the partitions' layouts; a sign-off run without its longest checks
(drc, lvs, gate-level, RTL and function) passes lock, size, design, equiv, placement, grid, parasitics,
corners and power, and, with the crossings and the constant and unread ports now listed, crossings and
structure; it fails on setup (-429.4 ps at SS on the station path), hold by 4.7 ps at FF, slews, the
unbuffered egress outputs, IR drop (6.8%), the router's markers and a slice abstract that differs from
the build's (`runs/cta_top_signoff_1.txt`). The slice in the build is still
run `cta_slice_backend_8` of sign-off run 3 (setup -144.2 ps at SS, 196 router markers). The committed flow
moves the slice's sideband SRAM and pins to the west end and adds the egress gates; on that netlist global
route clears with setup -32.6 ps at SS (run `cta_slice_backend_9b`), not yet routed. Figures below name the
commit or run that made them.

![Routed cta_slice](doc/images/cta_slice_routed.png)

The routed slice (run `cta_slice_backend_5c` with the ECO of `cta_slice_backend_6`): the nine merge-buffer
SRAMs (hatched) in one row along the south edge, the logic in the band above them and in the gaps at their
west sides. The landing, return and egress buses have their pins on the north edge above their SRAMs. Drawn
by `flow/common/picture.py` from the slice's GDS.

![Rebuilt cta_slice](doc/images/cta_slice_rebuild.png)

The slice rebuilt from the changed RTL (run `cta_slice_backend_8` after its ECO stage, the layout of sign-off
run 3), drawn the same way: the light squares at the top of each SRAM's west gap are the corner blockages
that keep cells away from its topmost pins.

![Routed cta_elig](doc/images/cta_elig_routed.png)

`cta_elig` after its bounded route and ECO (run `cta_elig_backend_10b`, the layout of its sign-off run 1): the
four descriptor queue SRAMs at the east end, the claim and port logic west of them. Drawn by
`flow/common/picture.py` from its GDS.

![Assembled cta_top](doc/images/cta_top_routed.png)

The assembled top (run `cta_top_15`, three passes of detailed routing, fill): the west column with the
top's own logic, and the five strips flush with the east edge, north to south `u_slice0`, `u_slice1`,
`u_elig`, `u_slice2`, `u_slice3`, drawn from the merged GDS by `flow/cta_top/final_picture.py`. The slices
in it are run 8's layout (the top was routed against the abstract of sign-off run 2's slice, whose pins
are run 8's) and `cta_elig` is run 10b's.

## Targets and measured results

Bench and mutant figures are from the CI script on commit `7deddd6` (a dry run from a fresh clone
with an empty HOME, 19 steps passed; the RTL and bench are unchanged since); the slice's rows marked
sign-off run 2 come from the layout of run `cta_slice_backend_5c` with the ECO of `cta_slice_backend_6`
(excerpts in `runs/cta_slice_signoff_2.txt`), those marked sign-off run 3 from run `cta_slice_backend_8`
(`runs/cta_slice_signoff_3.txt`), `cta_elig`'s from its sign-off run 1 on run `cta_elig_backend_10b`
(`runs/cta_elig_signoff_1.txt`), and the top's from run `cta_top_15` and its partial sign-off run
(`runs/cta_top_signoff_1.txt`); others from the runs named, recorded in `runs/`. Nothing below is signed
off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cell rate, workload run | 4.0 cells per cycle | 3.831 | bench `workload` | open, see below |
| Descriptor rate, workload run | 4.0 per cycle | 4.000 | bench `workload` | met |
| Cell throughput | 1,920 Gb/s | 1,839 Gb/s | from the cell rate | open |
| Decision latency | 6 cycles | 5 | bench `latency` | met |
| Cut-through latency | 8 cycles | 6 | bench `latency` | met |
| Bench runs passing | all 12 | 12, the mixing run with its new pacing step | `signoff --only bench` | met |
| Coverage, lines and branches | 90% | top 99.8% and 99.4%, slice 100% and 100%, cta_elig 99.1% and 97.7% | `signoff --only coverage` in CI (figures of `5349016`; the check passed again on `7deddd6`) | met |
| Mutants, all and control | top 26 of 30 and 14 of 20; 85% at a partition | top 27 and 17 (CI on `7deddd6`); cta_elig's own run 21 of 30 (70%) | `signoff --only mutants`, sign-off run 1 of `cta_elig` | met at the top, open for `cta_elig` |
| Setup and hold, slice, both modes, SS and FF | 0 ps | met in the sign-off run (36 of 36 items); the flow's own figures +4.2 ps setup SS, +0.1 ps hold FF | `cta_slice_backend_6`, sign-off run 2 | met on the freeze's RTL |
| Router markers and shorts, slice | 0 | 3 markers, one short of net2386 to VDD at `g_merge[3]`'s M4 pins | sign-off run 2 | open |
| Electrical, slice | clean | 19 scan inputs over 0.32 ns of slew (worst 0.399 ns); `bf_rd_valid`, `ct_valid`, `eg_credit` without an input buffer | sign-off run 2 | open |
| Global route without overflow | 0 | slice 0 (runs 8b and 9b), cta_elig 0, top 15,021 (M6 14,459) as the committed flow makes it; the top's detailed route shows the M6 overflow to be the global router's model (83 markers left on M6) | `cta_slice_backend_9b`, `cta_elig_backend_9a`, `cta_top_14`, `cta_top_15` | open for the top |
| Detailed route, cta_elig | 0 markers | 1,200 after the fourth pass, where the route was bounded (12,621, 4,102 and 3,896 before); 239 shorts | `cta_elig_backend_10b`, its sign-off run 1 | open |
| Detailed route, slice rebuild | 0 markers | 21,021 after the first pass, 196 after the twelfth and last (67 shorts) | `cta_slice_backend_8c`, sign-off run 3 | open |
| Setup and hold, slice rebuild, sign-off run | 0 ps | -144.2 ps setup SS, -43.8 ps at 11 egress outputs, -4.1 ps hold FF, -7.4 ps hold in shift | sign-off run 3 | open |
| Setup and hold, cta_elig | 0 ps | setup met at every corner and mode; hold -3.6 ps FF (func), -9.3 ps FF (shift) | sign-off run 1 of `cta_elig` | open |
| Setup and hold, slice, committed flow | 0 ps | -32.6 ps SS, -1.2 ps FF at global route after repair (run 8: -156.9 and -16.2 ps) | `cta_slice_backend_9b` | open |
| Setup, top | 0 ps | -429.4 ps SS, -182.2 ps TT, -46.6 ps FF on the station path (`u_slice0/ct_ready` to `ct_data[163]`); at global route -302.7 ps SS | the top's partial sign-off run on `cta_top_15`; `cta_top_14` | open |
| Outline | 56% utilization, 1.3:1; die 82,420 um2 (goal) | slice 193.0 x 62.37 um at 56%; cta_elig 193.0 x 46.44 um at 50%; die 248.3 x 344.0 um (85,407 um2), 1.39:1, with a 16 um north margin | specification, *Floorplan*, `cta_top_11` | open |
| Channels between partitions | 10 um | 8 um, strips flush with the east edge | `cta_top_10` | met on the floorplan |
| SLVT share | 32% of cells | slice 17.4%; top's own cells 10.8% | `scripts/vt_share.py` on run 8 and on `cta_top_15` | met in the slice and the top |
| Hold buffers | 10% of cell area | slice 6.03%; top 2.56% | `scripts/hold_buffer_share.py` on run 8 and on `cta_top_15` | met in the slice and the top |
| Tap arrival spread | 20 ps | 9.2 ps SS, 26.7 ps FF after the top's tree (placement parasitics) | `cta_top_12` | open |
| Insertion, whole, and skew across the hierarchy | 595 ps, 100 ps | not measured on routed levels | | open |
| Static IR drop | 1% per level | slice and cta_elig pass (ideal supplies on their M5 pins); top 6.82% at `u_slice3` with the 368 source points on M7 | sign-off runs 2 and 3 of the slice, run 1 of `cta_elig`, the top's partial run | open for the top |
| DRC, LVS | clean | slice: two M4 rules, 37 shorted nets (sign-off run 3); cta_elig: seven rules beside its markers, 61 shorted nets; top not run | `runs/cta_slice_signoff_3.txt`, `runs/cta_elig_signoff_1.txt` | open |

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

- **Cell rate.** The workload run measures 3.831 cells per cycle against the limit of 4.0. The specification's
  rate admission lets a slice stream at most 19 units of 25 Gb/s (475 Gb/s), which caps four slices at 3.958
  cells per cycle, and a slice's rate comes back only after the last cell's arrive notice. The limit asks for
  the full 480 Gb/s per slice, which no mix of port speeds reaches under that rule.
- **Slice.** The layout in the build is still run `cta_slice_backend_8` (sign-off run 3), made by the flow
  of commit `db789b5` from the RTL before the egress gate change. It passes rtl and the gate-level runs,
  and its inputs are buffered. Setup misses by 144.2 ps at SS on paths that crossed the slice three
  times, from the landing sideband registers at the east end to the cut-through table at the west edge,
  back to the cell lists and west again to the release scheduler; 196 router markers and 67 shorts remain
  (78 of the 144 before the ECO at two SRAMs' north-east corners), two M4 DRC rules fail beside
  `g_merge[4]`, 73 egress registers are clocked up to 90 ps after the port registers' mean (11 egress
  outputs late), and 15 pins keep slews up to 0.418 ns. The committed flow now puts the sideband SRAM and
  its pins at the west end beside the notice pins and keeps cells off the SRAMs' north-east corners, and
  the RTL gives each bank's egress register a clock gate of its own (function unchanged, 12 bench runs
  pass). On that netlist, with the frozen outline, global route clears with setup -32.6 ps at SS and hold
  -1.2 ps at FF after repair, against -156.9 and -16.2 ps in run 8 (run `cta_slice_backend_9b`). Its
  tree is deeper (insertion up to 386.4 ps at SS against the plan's 350 ps), since the tree builder
  balances the register tree to the nine egress gates. Its detailed route, stopped in the fourth pass to
  free the cores, left 16,044, 4,070 and 3,674 markers after the first three passes against run 8's
  21,021, 7,654 and 6,793 (run `cta_slice_backend_9c`); the whole route, ECO and sign-off run 4 come next.
- **cta_elig routing.** Without the wide AND-OR gates the router's passes fall to 12,621, 4,102, 3,896 and
  1,200 markers (runs `cta_elig_backend_9` and `_10`, the same on 4 and 8 threads), but from the fifth pass
  on it reworks a few tiles in the region of the 32 ports' state for minutes each, mostly on one thread,
  and a pass takes half an hour: both runs were stopped there. Run `cta_elig_backend_10b` stops after the
  fourth pass (`DROUTE_END_ITER = 3`) so that the partition reaches its ECO, views, GDS and a whole
  sign-off run with those markers left in. Its sign-off run 1 passes 20 checks (setup at every corner,
  clocks, equiv, rtl, crossings, IR drop, bench and coverage) and fails on the router's markers and 239
  shorts (61 shorted nets in LVS), DRC beside them, hold by 3.6 ps (func) and 9.3 ps (shift) at FF on
  input paths, 62 slews over 0.32 ns and three unbuffered inputs (its flow now buffers inputs and repairs
  to a slew margin, as the slice's does, not yet run), gate-level runs that stop at the first clock edge on
  the slice's RTL credit assertion, which fires before any reset has reached the slice from the random
  and all-ones start states (the assertion needs a guard; read from the logs), mutants at 70% at this
  level against 85% (nine survivors in the port state, the candidate order and the claim), and the
  missing record row. A route that converges in the ports' state region is the next step.
- **Top.** The global route of the committed flow ends with 15,021 overflow (run `cta_top_14`), nearly all
  of it on M6 over the partitions, where the global router counts half the tracks. Three passes of detailed
  routing on that database (run `cta_top_15`, taken by hand past the stage's stop) went from 38,852 to
  5,339 to 3,686 markers, with 83 left on M6: the M6 overflow is the global router's model, not a lack of
  tracks. 91% of what remains lies in the west column, mostly on M2, and 61% of it on the AO221x1 and
  AO222x2 gates of the station selects and FIFO heads (0.47 and 0.41 markers a cell against 0.01 on
  buffers); the top's synthesis now bars those gates as `cta_elig`'s does (26,585 cells against 26,489),
  for the next run. The flow's fill used LVT fillers only and stopped the stage (DPL-0050); it now fills
  with all three flavours. The flow's own extraction of the routed top left some H-tree nets without wire
  parasitics (`clock_center_out` 0.96 fF), so its final timing reports are not figures; at global route
  the station path missed setup by 302.7 ps at SS (run 14). That path holds the slice's registered
  `ct_hungry`, the grant, a fan-out to 545 selects along the column, the select and the wire back into the
  slice, against the 519 ps that the budgets leave; registering the select at the top is an RTL change
  not yet made. The global route stage still stops on the M6 overflow, so the committed flow does not
  reach the detailed route by itself. The top's sign-off run without drc, lvs, gate-level, RTL and
  function checks (`runs/cta_top_signoff_1.txt`) reads setup -429.4 ps at SS, -182.2 at TT and -46.6 at
  FF on that path (`u_slice0/ct_ready` to `ct_data[163]`, 3,196 endpoints at SS), hold -4.7 ps at FF on
  two buffer return inputs, 129 slews over 0.32 ns, 2,180 egress outputs wired from the slices' pins to
  the ports without a buffer, a static IR drop of 6.8% at `u_slice3` against 1% (the M6 and M7 straps
  at a 10.8 um pitch feed four slices of 75.7 mW each), and the routing rules; its timing, clock and
  constraint audits (exceptions, constrained, sdc) had run for over an hour when the run was stopped,
  and clocks, record and goals were not reached.
- **Synchronizer in a chain.** `top_ahb_slave` ties the reset of `u_acknowledge_sync` high, so its two stages
  become plain flops that the floorplan swaps into top chain 24 (not at its end). The interface chapter keeps
  synchronizer stages out of the chains; the fix is an RTL change, with this report as reason.
- **Mutants.** 27 of 30 and 17 of 20. Three survivors cannot change a pin, by argument and not by proof: a
  queue SRAM's read enable held on only adds reads whose data is never sampled, `count_many` held on needs a
  store-and-forward leave on a port whose count is zero one cycle after its only pending decision, and slice
  3's `count_up[71]` held at 0 needs a list of more than 127 cells where the prefetch window allows 21. The
  return FIFO's sideband bit and the write control's `late_idle` (two slices) only move `ct_ready` by a
  cycle, and no rule of the specification fixes that cycle.
- **Not yet run.** `make signoff` end to end (its wall time is not recorded); the top's drc, lvs,
  gate-level, RTL, function, clocks, record and goals checks; flat timing, the tap spread and the insertion
  and skew across the routed levels (`scripts/flat_timing.py`); the scan shift through every chain of the
  assembled top (`scripts/scan_shift.py`); the detailed route of the slice's committed netlist to the end.
- **Known weaknesses.** A 400G port whose short packets drain well below its speed still fills its port
  buffer and delays the cells behind it, since the egress returns credits for all ports in arrival order;
  only an allowance that follows the drain rate or per-port credits would remove that. The random stress of
  the slice with store-and-forward mixed in still shows cut-through underruns when buffer returns crowd out
  landing writes. Bench random seeds 17 and 20 (not in the sign-off set) fail on a station credit wait. The
  Murphi message model stops at two packets in flight. The fault tests of the flat-timing and channel checks
  use small hand-written netlists, SPEF and DEF under `tests/faults/`.

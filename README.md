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

The slice (run `cta_slice_backend_12`: the M4 keep-out above each SRAM's read clock pin two tracks
clear, a 17-pass route, an ECO by flavour with slew buffers and delay cells whose route ran whole from the
kept guides after the router's stop on a pin without access point) ends its sign-off run 7
(`runs/cta_slice_signoff_7.txt`) with 24 checks passing: setup at every corner and mode, electrical, DRC,
gate-level, RTL, bench, coverage and mutants among them. The nine SRAM clock markers of run 11 are gone;
left are one short (`net3333` to the VDD pin at `g_merge[5]`'s west edge, two router markers, also in
LVS), one hold endpoint at FF missed by 0.4 ps (`ct_data[417]`), and the recorded figures. An ECO round
on that run's parasitics fixed the hold miss but its whole route left 17 markers (run 12b), so run 12
stands. Sign-off run 8 on the same layout, with the pending list rewritten, ends OPEN
(`runs/cta_slice_signoff_8.txt`).

`cta_elig` keeps the layout of run `cta_elig_backend_14` (seventeen passes, 6 router markers, an ECO by
flavour; sign-off run 3 OPEN with 24 checks passing); the new repair stage's first round on it routed the
whole partition and had not converged after two hours (run `cta_elig_backend_15`), so `cta_elig` keeps its
ECO's database. The full-size top of run `cta_top_19` had its first whole sign-off run (run 2,
`runs/cta_top_signoff_2.txt`): SIGNOFF FAIL with 19 checks passing (bench, gate-level, RTL and
equivalence, coverage, mutants, crossings, power and the audits of the constraints among them). The top of
the committed floorplan is now laid out to GDS (run `cta_top_21`, `runs/cta_top_21.rst`): buffer returns
in stages of at most 130 um, an ECO by flavour on the routed database, 118 router markers against 599; a
sign-off run of seven checks on it (run 3, `runs/cta_top_signoff_3.txt`, DRC in a run of its own) reads setup -125.7 ps at
SS (run 2: -161.1), every hold and output item met, 43 slews (758), 10 shorted net groups (89), IR 4.15%
VDD and 3.69% VSS (30.6%), the macros check passing, and 20 DRC errors in the drawn windows, all in the west
column (run 2: 53). Figures below name the commit or run that made
them.

On a new machine (commit `9dde930`) both partitions were built again from the committed files on 6 threads:
the slice (run `cta_slice_backend_13`, 1 h 51 min) and `cta_elig` (run `cta_elig_backend_16`, 3 h 58 min,
88% of it detailed route) gave runs 12 and 14's figures at every stage, and their sign-off runs (slice run
9, `cta_elig` run 4) ended OPEN with the same 24 checks passing. The top's placement now sets each
broadcast station's grant logic beside its slice's station pins (`flow/cta_top/bands.tcl`); run
`cta_top_22` (`runs/cta_top_22.rst`) took it to global route with 12 endpoints failing at SS against run
21's 115, none a station register (worst -75.1 ps, the buffer returns into `u_slice3`), and its bounded
detailed route left 137 markers; its ECO, GDS and sign-off were not run, so run 21 stays the top of record.

![Routed cta_slice, run 12](doc/images/cta_slice_backend_12.png)

The slice of run `cta_slice_backend_12` after its ECO (the layout of sign-off runs 7 and 8): the nine SRAMs
(hatched) along the south edge, the logic in the band above them and in their west gaps. Drawn by
`flow/common/picture.py` from its GDS.

![Routed cta_elig](doc/images/cta_elig_routed.png)

`cta_elig` of run `cta_elig_backend_14` (seventeen passes and the ECO by flavour, the layout of its
sign-off run 3): the four descriptor queue SRAMs at the east end, the claim and port logic west of them.
Drawn by `flow/common/picture.py` from its GDS.

![Assembled cta_top](doc/images/cta_top_routed.png)

The assembled top (run `cta_top_21`, five passes of detailed routing, 118 markers left, fill and the ECO;
the layout of the top's sign-off run 3): the west column with the top's own logic, the 28 um north margin,
and the five strips flush with the east edge, north to south `u_slice0`, `u_slice1`, `u_elig`, `u_slice2`,
`u_slice3` (slice run `cta_slice_backend_12`, `cta_elig` run `cta_elig_backend_14`), drawn from the merged
GDS by `flow/cta_top/final_picture.py`.

## Targets and measured results

Bench figures are from the sign-off command's bench runs on commit `836245a` (the RTL and bench are
unchanged since), mutant figures from its mutants runs on `555614a` (top) and `836245a` (`cta_elig`); the
slice's rows marked sign-off run 7 come from the layout of run `cta_slice_backend_12` (commit `24b13d2`,
`runs/cta_slice_signoff_7.txt`; run 8 on the same layout gave the same figures), `cta_elig`'s from its sign-off run
3 on run `cta_elig_backend_14` (`runs/cta_elig_signoff_3.txt`), and the top's from sign-off run 3 on run
`cta_top_21` (the flow of commit `49758a9`, `runs/cta_top_signoff_3.txt`; seven checks) and flat timing on that
layout (`runs/cta_top_21_flat.txt`), or where run 3 did not judge, from sign-off run 2 on run `cta_top_19`
(commit `0d2419f`, `runs/cta_top_signoff_2.txt`); others from the runs named, recorded in `runs/`.
Nothing below is signed off.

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
| Setup and hold, slice, both modes, SS, TT and FF | 0 ps | 34 of 36 items met (worst setup +4.1 ps); hold -0.4 ps at FF on one port path (`ct_data[417]`) in both modes (run 6 on run 11: +2.4 ps) | sign-off run 7 on `cta_slice_backend_12` | open |
| Router markers and shorts, slice | 0 | 2 markers on M4, one short of `net3333` to the VDD pin at `g_merge[5]`'s west edge; the nine SRAM clock markers of run 11 gone with the keep-out two tracks above the read clock pin | `cta_slice_backend_12`, sign-off run 7 | open |
| Electrical, slice | clean | no slew, capacitance or fanout over its limit; every input buffered (sign-off run 5 had 36 slews to 0.395 ns) | sign-off run 7 | met |
| Global route without overflow | 0 | slice 0 (runs 8b, 9b, 11 and 12), cta_elig 0; top 932 after repair (flow's count 625, of it 172 in the channels and margin), against 1,220 (893) in run 20 and 2,186 (1,903) with the 16 um margin | `cta_slice_backend_12`, `cta_elig_backend_9a`, `cta_top_21`, `cta_top_20`, `cta_top_19` | open for the top |
| Detailed route, cta_elig | 0 markers | 6 after seventeen passes (12,904 after the first, 768 after the fifth); two M2 shorts among them; a repair round on their 8 nets routed the whole partition and stood at 20 or more after two hours | `cta_elig_backend_14`, its sign-off run 3, `cta_elig_backend_15` | open |
| Detailed route, slice, committed flow | 0 markers | 15,972 after the first pass, 2 from the seventh on; 2 after the ECO's whole route from the guides (run 11: 12) | `cta_slice_backend_12` | open |
| Detailed route, top | 0 markers | 118 after five bounded passes (25,338 after the first; run 19: 599), 70 of them over `u_slice1`'s east end among its egress wires, 20 in the north margin; the routing check counts them by rule | `cta_top_21`, sign-off run 3 | open |
| Setup and hold, cta_elig | 0 ps | met at every corner and mode (flow's own: +8.9 ps setup SS, +1.4 ps hold FF) | sign-off run 3 of `cta_elig` | met |
| Setup and hold, slice, flow's own figures | 0 ps | +4.1 ps setup SS and +6.1 ps hold FF (func); shift hold -7.6 ps FF in the flow's own extraction, met in the sign-off run | `cta_slice_backend_12` | met in the flow's func figures |
| Setup and hold, top | 0 ps | setup -125.7 ps SS (417 endpoints; `u_slice3/ct_hungry[2]` through the station's selects to `u_broadcast3`), every other setup, hold and output item of both modes met; flat across the routed levels: setup -153.6 ps SS, hold -1.3 ps FF inside the slices (SRAM write data), FF setup and shift met; sign-off run 2 on run 19 read -161.1 ps SS and -3.0 ps FF | sign-off run 3 on `cta_top_21` (slack only), flat timing of `cta_top_21` | open |
| Electrical and clocks, top | clean | 43 pins over 0.32 ns at SS (worst 0.469 ns), 8 at TT, 5 at FF (sign-off run 2: 758); clocks: the port skew met, clock slew 83.5 ps at TT against 60 ps at 6 pins of the AHB slave (run 2: 72.1 ps port skew, 130.5 ps clock slew) | sign-off run 3 on `cta_top_21` | open |
| Outline | 56% utilization, 1.3:1; die 82,420 um2 (goal) | slice 193.0 x 62.37 um at 56%; cta_elig 193.0 x 46.71 um at 50%; die 248.3 x 344.0 um (85,475 um2 in sign-off run 2), 1.39:1, with a 16 um north margin; the committed floorplan's 28 um margin gives 248.3 x 356.4 um (88,491 um2), laid out in run `cta_top_21` | specification, *Floorplan*, sign-off run 2, `cta_top_21` | open |
| Channels between partitions | 10 um | 8 um, strips flush with the east edge | `cta_top_10` | met on the floorplan |
| SLVT share | 32% of cells | slice 17.4%; top's own cells 13.9% after its ECO | `scripts/vt_share.py` on run 8 and on `cta_top_21` | met in the slice and the top |
| Hold buffers | 10% of cell area | slice 6.03%; top 3.13% (2,956 buffers) | `scripts/hold_buffer_share.py` on run 8 and on `cta_top_21` | met in the slice and the top |
| Tap arrival spread | 20 ps | 31.7 ps SS, 46.9 ps FF across the routed levels (`u_elig`'s tap and the top's own root 20 to 30 ps before the slices'), 13.7 and 30.9 ps at the tree step on estimated wires | flat timing of `cta_top_21` | open |
| Insertion, whole, and skew across the hierarchy | 595 ps, 100 ps | 636.2 ps and 100.1 ps at SS (run 19: 667.2 and 145.7); every tree below its tap 304 to 393 ps against the window of 270 to 350 | flat timing of `cta_top_21` | open |
| Scan shift, routed netlists | every chain | 25 of 25 chains of the assembled top (38,967 flops), each partition's 4 chains alone too | `scripts/scan_shift.py` on `cta_top_19`, slice 11, cta_elig 14 | met |
| Static IR drop | 1% per level | slice and cta_elig pass (ideal supplies on their M5 pins); top 4.15% VDD at `u_slice0` and 3.69% VSS at `u_slice1` with straps at 5.4 um (sign-off run 2: 30.6% VSS on one row that the PDN halo had cut off; 0.85% and 0.94% in the project's stand-in model) | sign-off run 7 of the slice, run 1 of `cta_elig`, sign-off run 3 of the top | open for the top |
| DRC, LVS | clean | slice: DRC clean, one shorted net (`net3333` to VDD, sign-off run 7); cta_elig: one V4 spacing error beside its markers, two shorted net pairs (sign-off run 3); top: 10 shorted net groups among `u_slice1`'s egress wires at the east edge and the same 2,721 n-wells without a tap inside `u_slice1`'s outline (cause not found) in sign-off run 3 on `cta_top_21`; its DRC, in a run of its own on the 180 of the die's 900 windows that the command draws, 20 errors, all in the west column by the H-tree's centre buffers (M6 widths 14, M7 widths 4, bent M6 2), and none of run 2's 41 at `u_slice0`'s north edge (run 2 on `cta_top_19`: 53 errors) | `runs/cta_slice_signoff_7.txt`, `runs/cta_elig_signoff_3.txt`, `runs/cta_top_signoff_3.txt`, `runs/cta_top_signoff_2.txt` | open |

## Using the repository

Test command (what CI runs, about 20 minutes on 15 idle cores):

    make test

Other targets:

| Target | What it does |
|---|---|
| `make model` | the Murphi models of the claim stage and the message protocol (needs Debian's `rumur`; outside CI) |
| `make cta_slice`, `make cta_elig` | a partition through synthesis, floorplan, placement and its timing views |
| `make cta_slice-backend`, `make cta_elig-backend` | a partition's tree, global route (stops on overflow), detailed route, ECO, repair of the router's last markers (rounds a level's own, `flow/backend.mk`), final views, timing reports and GDS |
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
- **Slice.** The build's slice is run `cta_slice_backend_12`, the committed flow's layout of the frozen
  outline: the M4 keep-out above each SRAM's topmost west pin (the read clock) starts two tracks above
  it, since at one track the wire next to the pin abutted it in all nine SRAMs (run 11's nine markers);
  detailed route in 17 passes (15,972 markers after the first, 2 from the seventh on); an ECO by
  threshold flavour (setup at SS from -108.0 to -9.6 ps), 18 buffers in front of groups of loads on the
  two nets over their slew limit and 32 delay cells in front of 29 hold endpoints. The ECO's incremental
  route stopped on a pin without access point (DRT-1231) four times on four flops' scan pins, which it had
  not touched; after the first stop it now routes the whole partition from the kept guides (nine passes,
  2 markers), and the repair stage's partial route stops the same way, so it could not take the last
  short back (`runs/cta_slice_backend_12.rst`). Sign-off run 7 passes 24 checks and fails on that short
  (`net3333` against the VDD pin that begins 48 nm inside `g_merge[5]`'s west edge, also in LVS), on a
  hold miss of 0.4 ps at FF on the port path `ct_data[417]` and on the recorded figures (cut-through
  latency 7 against 6, cell area and wire), which are written again with `--record` once the layout is
  clean. A second ECO round on the run's parasitics met that hold with 2 delay cells, but its whole route
  left 17 markers (run 12b), so the ECO now keeps its swaps alone whenever its route leaves more markers.
  The tree's insertion is 341.8 to 401.4 ps at SS (run 9d), above the plan's window of 270 to 350 ps,
  because the tree builder balances the register tree to the egress gates. Utilization of the core is
  67.3% against 56% +- 6.
- **cta_elig.** The build's `cta_elig` is the layout of run `cta_elig_backend_14`: the 13-bit
  store-and-forward count, input buffers and a 25% slew margin, no electrical violation at global route, a
  detailed route of seventeen passes (12,904 markers after the first, 768 after the fifth, 6 after the
  last; 3 h 53 min on 6 threads) and an ECO by flavour to +8.9 ps at SS. The ECO's delay cells for its six
  hold endpoints under the 6 ps margin did not converge in the ports' state region (385, 354, 354 markers)
  and the ECO keeps its swaps alone (`runs/cta_elig_backend_14.rst`). The repair stage's first round on
  the 8 nets of the 6 markers routed the whole partition from the guides (755, 451, 384, 58, 51, 47, 47
  markers) and its eighth pass had not ended after half an hour, so the round was stopped after two hours
  and `cta_elig` runs no repair round (`runs/cta_elig_backend_15.rst`); room in the ports' state region
  at placement is the next step. Sign-off run 3 passes 24 checks (setup and hold at every corner and mode,
  electrical, gate-level, mutants among them) and fails on the 6 router markers (two M2 shorts, also in
  LVS; three M3 spacings to VSS and one V4 cut spacing at x 38 to 45 um), one V4 DRC spacing error beside
  them, and the missing record row. Its tree reaches 367.1 ps at SS (run 12), above the plan's window.
- **Top.** The build's top is run `cta_top_21` (`runs/cta_top_21.rst`), the committed floorplan (28 um
  north margin, PDN halo 0.3 um) laid out to GDS with slice run 12 and `cta_elig` run 14. The buffer
  returns and requests of `u_slice1` to `u_slice3` now run in stages of at most 130 um (an input's port
  buffer under its port at the top of the north margin, BUFx12f repeaters in the channels that the wire
  crosses; in run 20 the port itself drove 293 um of wire), every port buffer stays where legalisation put
  it (`improve_placement` had moved 193 of `u_slice0`'s into far channels), and the nets into held cells
  are held while the repairs run, without which the tree step's hold repair had stopped at its first buffer.
  Global route: overflow 625 in the flow's count (run 20: 893), setup -55.4 ps at SS. Five bounded passes
  of detailed routing leave 118 markers (run 19: 599; 70 of them over `u_slice1`'s east end, among its
  egress wires), and an ECO by threshold flavour on the extracted parasitics (1,367 swaps, setup -148.0 to
  -125.7 ps at SS) precedes the final database. A sign-off run of some checks (slack, electrical, clocks,
  routing, LVS, IR and macros; `runs/cta_top_signoff_3.txt`) on that layout reads setup -125.7 ps at SS on
  417 endpoints, the worst from `u_slice3`'s `ct_hungry[2]` through the station's select logic in the west
  column to `u_broadcast3` (three wires of 120 to 150 ps that no swap shortens), every hold and output
  item met, the port skew met, clock slew 83.5 ps at TT at six pins of the AHB slave (60 ps allowed), 43 slews at SS (758 in run 2), 10 shorted net groups among `u_slice1`'s egress wires at the
  east edge, the same 2,721 n-wells without a tap inside `u_slice1`'s outline, and IR drops of 4.15% (VDD)
  and 3.69% (VSS, 30.6% in run 2: the halo fix). The macros check passes. DRC, in a run of its own,
  finds 20 errors in the windows it draws, all in the west column by the H-tree's centre buffers; the
  other checks and the whole run were not run on this layout. Flat timing across the routed levels (`runs/cta_top_21_flat.txt`):
  setup -153.6 ps at SS, hold -1.3 ps at FF inside the slices' SRAM write data, a tap spread of 31.7 ps at
  SS and 46.9 ps at FF (`u_elig`'s tap and the top's own root are 20 to 30 ps early after routing, against
  13.7 ps at the tree step), 636.2 ps of insertion and 100.1 ps of skew. The flow's own final timing now
  reads the parasitics back from its SPEF and its constraints after them, as the sign-off's timing does; it
  had read setup 300 ps too good on run 19 and, on run 21, a hold miss at FF that the command does not find.
  Next: the station path from `ct_hungry` (placement of its select logic), the egress wires at `u_slice1`'s
  east end, the tap balance on routed wires, and a whole sign-off run.
- **Mutants.** At the top 27 of 30 and 17 of 20. Three survivors cannot change a pin, by argument and not by
  proof: a queue SRAM's read enable held on only adds reads whose data is never sampled, `count_many` held
  on needs a store-and-forward leave on a port whose count is zero one cycle after its only pending
  decision, and slice 3's `count_up[71]` held at 0 needs a list of more than 127 cells where the prefetch
  window allows 21. The return FIFO's sideband bit and the write control's `late_idle` (two slices) only
  move `ct_ready` by a cycle, and no rule of the specification fixes that cycle.
- **Not yet run.** `make signoff` end to end (its wall time is not recorded; its partitions step, side by side
  on 6 threads each, took 3 h 58 min on commit `9dde930`, bounded by `cta_elig`'s detailed route); a whole sign-off run on a top laid out with the committed
  floorplan (run 21 had a run of seven checks and one of DRC); `--record` rows for the three levels,
  which wait for clean layouts.
- **Known weaknesses.** A 400G port whose short packets drain well below its speed still fills its port
  buffer and delays the cells behind it, since the egress returns credits for all ports in arrival order;
  only an allowance that follows the drain rate or per-port credits would remove that. The random stress of
  the slice with store-and-forward mixed in still shows cut-through underruns when buffer returns crowd out
  landing writes. Bench random seeds 17 and 20 (not in the sign-off set) failed on a station credit wait before the station
  register; they have not been run since. The
  Murphi message model stops at two packets in flight. The fault tests of the flat-timing and channel checks
  use small hand-written netlists, SPEF and DEF under `tests/faults/`.

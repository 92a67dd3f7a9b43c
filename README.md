# Essequibo-CTA

Essequibo-CTA is the cross-pipeline cut-through arbiter of a four-pipeline 1.6 Tb/s switch, built in ASAP7 at
937.5 MHz. For every packet it decides whether the cells stream straight from the ingress pipeline to the egress
port or go to the shared buffer, and four egress slices merge both kinds of traffic and release each port's packets
in decision order. The block is a top level, `cta_top`, with two hardened partitions: the egress slice `cta_slice`,
placed four times with nine 128 x 64 SRAMs each, and the eligibility partition `cta_elig` with four 64 x 64 SRAMs.

**Status: not signed off.** RTL was frozen at commit `40df14b`; one change followed from a failing test
(commit `63a63a6`: the release scheduler picks by rotation alone when the slice is down to one egress credit,
because a 400G port draining short packets took every returned credit and a 25G cut-through port underran).
The slice is the one level with a routed layout and a whole `signoff run` (sign-off run 2), and that layout is
synthesized from the freeze's RTL, before the change. It meets timing at every corner and mode in that run and
fails on one router short at an SRAM pin, on scan-input slews and on three unbuffered inputs. The slice's
rebuild from the changed RTL (run `cta_slice_backend_8`) now clears global routing with free SRAM pin corners,
buffers every input and repairs to a slew margin, but misses setup by 156.9 ps at SS at global route on the
release scheduler's request registers. Its detailed route ended with 196 markers after twelve passes, and
its whole sign-off run (sign-off run 3, `runs/cta_slice_signoff_3.txt`) now passes rtl, gatesim, bench,
equiv and the port buffers, and fails on setup (-144.2 ps SS after the ECO), the router's markers and
shorts, two DRC rules beside an SRAM's M4 keep-out, the egress registers' clock skew and 15 slews. `cta_elig` routes better without the five-input AND-OR gates (first pass
12,621 markers, second 4,102, fourth 1,200, against 17,855 and about 15,000 before) and had not finished routing either
(run `cta_elig_backend_9`). The top's global route came down from 102,505 to 12,586 overflow with egress
rows over the whole slices, station drivers in the column and the channels held for their own cells (run
`cta_top_12`), but has not cleared, and the station path misses setup by about 244 ps. Figures below name
the commit or run that made them.

![Routed cta_slice](doc/images/cta_slice_routed.png)

The routed slice (run `cta_slice_backend_5c` with the ECO of `cta_slice_backend_6`): the nine merge-buffer
SRAMs (hatched) in one row along the south edge, the logic in the band above them and in the gaps at their
west sides. The landing, return and egress buses have their pins on the north edge above their SRAMs. Drawn
by `flow/common/picture.py` from the slice's GDS.

![Rebuilt cta_slice](doc/images/cta_slice_rebuild.png)

The slice rebuilt from the changed RTL (run `cta_slice_backend_8` after its ECO stage, the layout of sign-off
run 3), drawn the same way: the light squares at the top of each SRAM's west gap are the corner blockages
that keep cells away from its topmost pins.

## Targets and measured results

Bench figures are from the CI script on commit `03fa6d2` (a dry run from a fresh clone with an empty HOME, 19
steps passed), coverage and mutant percentages from its run on commit `5349016` (RTL and bench unchanged
since, and both checks passed again on `03fa6d2`); the slice's layout figures from its sign-off run on the
layout of run `cta_slice_backend_5c` after the ECO of `cta_slice_backend_6` (scripts of commit `3e6ad29`),
excerpts in `runs/cta_slice_signoff_2.txt`; others from the runs named, recorded in `runs/`. Nothing below
is signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Cell rate, workload run | 4.0 cells per cycle | 3.831 | bench `workload` | open, see below |
| Descriptor rate, workload run | 4.0 per cycle | 4.000 | bench `workload` | met |
| Cell throughput | 1,920 Gb/s | 1,839 Gb/s | from the cell rate | open |
| Decision latency | 6 cycles | 5 | bench `latency` | met |
| Cut-through latency | 8 cycles | 6 | bench `latency` | met |
| Bench runs passing | all 12 | 12, the mixing run with its new pacing step | `signoff --only bench` | met |
| Coverage, lines and branches | 90% | top 99.8% and 99.4%, slice 100% and 100%, cta_elig 99.1% and 97.7% | `signoff --only coverage` in CI | met |
| Mutants, all and control | 26 of 30, 14 of 20 | 27 and 17 | `signoff --only mutants` | met |
| Setup and hold, slice, both modes, SS and FF | 0 ps | met in the sign-off run (36 of 36 items); the flow's own figures +4.2 ps setup SS, +0.1 ps hold FF | `cta_slice_backend_6`, sign-off run 2 | met on the freeze's RTL |
| Router markers and shorts, slice | 0 | 3 markers, one short of net2386 to VDD at `g_merge[3]`'s M4 pins | sign-off run 2 | open |
| Electrical, slice | clean | 19 scan inputs over 0.32 ns of slew (worst 0.399 ns); `bf_rd_valid`, `ct_valid`, `eg_credit` without an input buffer | sign-off run 2 | open |
| Global route without overflow | 0 | slice rebuild 0, cta_elig 0, top 12,586 (M6 12,163) | `cta_slice_backend_8b`, `cta_elig_backend_9a`, `cta_top_12` | open for the top |
| Detailed route, cta_elig | 0 markers | 12,621 after the first pass, 4,102 after the second, 1,200 after the fourth (was 17,855 and about 15,000) | `cta_elig_backend_9b` | open, routing |
| Detailed route, slice rebuild | 0 markers | 21,021 after the first pass, 196 after the twelfth and last (67 shorts) | `cta_slice_backend_8c`, sign-off run 3 | open |
| Setup and hold, slice rebuild, sign-off run | 0 ps | -144.2 ps setup SS, -43.8 ps at 11 egress outputs, -4.1 ps hold FF, -7.4 ps hold in shift | sign-off run 3 | open |
| Setup and hold, cta_elig | 0 ps | -29.1 ps SS, -1.8 ps FF at global route | `cta_elig_backend_9a` | open |
| Setup and hold, slice rebuild | 0 ps | -156.9 ps SS, -16.2 ps FF at global route after repair (release scheduler's request registers) | `cta_slice_backend_8b` | open |
| Setup, top | 0 ps | -243.7 ps SS at global route after repair, from a slice's `ct_hungry` through the grant and the select to a `ct_sb` pin | `cta_top_12` | open |
| Outline | 56% utilization, 1.3:1; die 82,420 um2 (goal) | slice 193.0 x 62.37 um at 56%; cta_elig 193.0 x 46.44 um at 50%; die 248.3 x 344.0 um (85,407 um2), 1.39:1, with a 16 um north margin | specification, *Floorplan*, `cta_top_11` | open |
| Channels between partitions | 10 um | 8 um, strips flush with the east edge | `cta_top_10` | met on the floorplan |
| SLVT share | 32% of cells | slice 17.4% | `scripts/vt_share.py` | met in the slice |
| Hold buffers | 10% of cell area | slice 6.03% | `scripts/hold_buffer_share.py` | met in the slice |
| Tap arrival spread | 20 ps | 9.2 ps SS, 26.7 ps FF after the top's tree (placement parasitics) | `cta_top_12` | open |
| Insertion, whole, and skew across the hierarchy | 595 ps, 100 ps | not measured on routed levels | | open |
| Static IR drop | 1% per level | slice passes the sign-off command's check (ideal supplies on its M5 pins) | sign-off run 2 | met in the slice |
| DRC, LVS | clean | slice: see `runs/cta_slice_signoff_2.txt`; others not run | sign-off run 2 | open |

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
- **Slice.** The layout in the build is now the rebuild from the changed RTL (run `cta_slice_backend_8`,
  sign-off run 3), which the committed flow makes. It passes rtl and the gate-level runs, which failed on
  the freeze's netlist of sign-off run 2, and its inputs are buffered. Setup misses by 144.2 ps at SS on
  paths from the landing sideband registers under the north pins above the last SRAM to the release
  scheduler's request registers about 130 um away: 20 stages, all SLVT, so the ECO by threshold flavour
  cannot recover them (they read -400 ps before repair at global route, as in run 7). Placing the request
  logic near the landing registers or a register stage between them is the next step; neither has been
  tried. Detailed routing ended with 196 markers and 67 shorts, 102 of them at the SRAMs' east and west
  edges, mostly on M4, and the layout breaks two M4 DRC rules beside `g_merge[4]`; 73 egress registers are clocked up to 90 ps after the port registers' mean, which makes 11
  egress outputs late; 15 pins keep slews up to 0.418 ns despite the 25% slew margin. The global route
  of this netlist is clear, so the markers are the detailed router's. Sign-off run 2's layout (the
  freeze's netlist) met timing and had one short; it is kept outside the build.
- **cta_elig routing.** The detailed router's markers sat on the wide AND-OR gates (five to seven inputs on
  neighbouring M1 columns, 2 to 3 markers per cell against a tenth of that on two-input gates) and in the
  sixth of the strip where the 32 ports' state is placed. Synthesis no longer uses gates of five and more
  inputs (0.5% more area, outline and pins unchanged), and the first pass fell from 17,855 to 12,621 markers,
  the second to 4,102 and the fourth to 1,200 (`runs/cta_elig_backend_9.rst`). The route had not finished at
  the time of this status. Without a routed `cta_elig` there are no final views of it, so the top cannot be assembled.
- **Top.** Global route came down from 102,505 to 12,586 overflow in run `cta_top_12`: each egress port has a
  row of its own over its slice and the channel above it, the station selects drive their pins through one
  driver each in the column without repeaters, soft blockages keep global placement out of the channels,
  and M2 in the channels and M6 and M7 carry their full capacity in the router. The router counts only
  half of M6 over the partitions (its transition layer above their M5 obstructions) and puts every pin
  on a partition's edge two routing cells into the channel, and what overflows lies in those rows.
  Holding the drivers on rows spread over the strips made it worse (20,456, run `cta_top_13`), and so did
  the committed flow's driver beside each select (15,021 and -302.7 ps, run `cta_top_14`), which leaves
  the wire across the column without repeaters. Setup misses by
  243.7 ps at SS after repair at global route: one cycle holds the slice's registered `ct_hungry`, the
  grant, a fan-out to 545 selects along the column, the select and the wire back into the slice, about
  700 um in all, against the 519 ps that the budgets leave between the two pins. The grant's fan-out of
  weak buffers is the flow's to mend; the rest needs the select registered at the top, an RTL change
  that has not been made. The top's own tree ends at 363.6 ps against its window of 350 ps, and its tap
  spread at FF is 26.7 ps.
- **Synchronizer in a chain.** `top_ahb_slave` ties the reset of `u_acknowledge_sync` high, so its two stages
  become plain flops that the floorplan swaps into top chain 24 (not at its end). The interface chapter keeps
  synchronizer stages out of the chains; the fix is an RTL change, with this report as reason.
- **Mutants.** 27 of 30 and 17 of 20. Three survivors cannot change a pin, by argument and not by proof: a
  queue SRAM's read enable held on only adds reads whose data is never sampled, `count_many` held on needs a
  store-and-forward leave on a port whose count is zero one cycle after its only pending decision, and slice
  3's `count_up[71]` held at 0 needs a list of more than 127 cells where the prefetch window allows 21. The
  return FIFO's sideband bit and the write control's `late_idle` (two slices) only move `ct_ready` by a
  cycle, and no rule of the specification fixes that cycle.
- **Not yet run.** `make signoff` end to end (its wall time is not recorded), the sign-off runs of `cta_elig`
  and the top, flat timing and the clock report across the routed levels, the top's IR drop with the M7
  source points, DRC and LVS of the top.
- **Known weaknesses.** A 400G port whose short packets drain well below its speed still fills its port
  buffer and delays the cells behind it, since the egress returns credits for all ports in arrival order;
  only an allowance that follows the drain rate or per-port credits would remove that. The random stress of
  the slice with store-and-forward mixed in still shows cut-through underruns when buffer returns crowd out
  landing writes. Bench random seeds 17 and 20 (not in the sign-off set) fail on a station credit wait. The
  Murphi message model stops at two packets in flight. The fault tests of the flat-timing and channel checks
  use small hand-written netlists, SPEF and DEF under `tests/faults/`.

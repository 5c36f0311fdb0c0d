# VFV slice: SIP and RTP voice-flood validator

The VFV slice is one of the eight slices of a carrier session border scrubbing
ASIC, one per 200GbE port. It takes the parser's 256-bit AXI4-Stream at one
32-byte segment a cycle, tracks SIP dialogs and the RTP endpoints that their SDP
offers and answers name, and marks every packet admit, drop or rate-limited,
with a reason, on a matching egress stream in arrival order. It is built flat
as one level, `vfv`, in ASAP7 at 1.125 GHz (888.8 ps), with twelve fakeram
macros: four dialog ways and four media ways of 256x64, and four rate banks of
256x32. AXI4-Lite on a clock of half the core rate holds the limits, the hash
seed and the counters.

## Status

Release 1.1 (run `L`, commit `1440ddb`) is still the hand-off; no later run
is signed off. Its RTL still has the four faults below, each mended on
`main` with its tests, and none of the mends is in a signed-off layout yet:

| Fault in release 1.1 | Mend on `main` | Tests |
|---|---|---|
| Distinct Call-IDs of ordinary patterns share one dialog key, so a second call is dropped or replaces the first call's media endpoint | `2a0578a` (the hash of interface section 3.8) | `callid_pairs`, `callid_counter`, `callid_keys_model` |
| A null byte inside a SIP payload ends the line, so an SDP address is malformed and a Call-ID cut short | `2a0578a` | `null_bytes` |
| After a burst of SIP messages with three media updates each, RTP first beats leave 11 to 34 cycles after acceptance | `101f503` | `burst_latency_12`, `burst_latency_24` |
| The ingress stalls when RTP hits and SIP media updates share one media way | `7ddc616` | `way0_flood` |

Run `Q` is the layout before the mend of run `R` below:
`make NUM_CORES=8 ROUTE_CORES=14 final` from a clean clone, synthesis and
placement at commit `a6dddc2`, the tree stage onwards at commit `a82b0c0`,
which places each SRAM clock buffer on its SRAM's side of its leaf driver
(`flow/cts_sram_clocks.tcl`). Detailed routing ended with 0 violations (2 h
9 min at 14 threads, 40.3 GB peak). Sign-off's slack, electrical and ir
checks alone (`signoff run --only slack,electrical,ir`) gave

    SIGNOFF FAIL vfv (not signed off): 2 passed; failed: electrical

Slack passes in both modes at SS, TT and FF with the fakeram check derate
(setup +5.5 ps, hold +4.4 ps), and the static drop at the workload passes
(VDD 1.68%, VSS 2.26%, against 2.4%). Slew fails on the `SE` pins of the
egress gate copies: 27 pins over 320 ps at FF (worst 333.5 ps), 7 at TT,
none at SS. The rest of sign-off, the own checks, the IR map at 1.25 times
the peak, the views and the integrator's check were not run on run `Q`.
Record: `runs/sram_clock_side.rst`.

Run `R`, the last finished layout of the current RTL, constraints and flow, carries the mend of that slew miss: the tree stage puts the gates'
`SE` pins behind scan enable buffers, up to 12 pins within 16 um each
(commit `3c18582`, `flow/pre_cts.tcl`). It is `make NUM_CORES=8
ROUTE_CORES=14 final` from an empty `build/` folder, synthesis and
floorplan at `f37e00c`, placement onwards with the files of `3c18582`;
detailed routing ended with 0 violations (1 h 48 min at 14 threads, 40.9 GB
peak). Sign-off's slack, electrical and ir checks alone gave

    SIGNOFF FAIL vfv (not signed off): 2 passed; failed: electrical

and the whole sign-off run on its final database, at commit `c8eed7c`, then
gave

    SIGNOFF PASS vfv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.2 ps at SS and hold +1.5 ps at FF with the fakeram check
derate, every slew item under 320 ps (worst 304.5 ps at FF), and the static
drop at the workload at VDD 1.67% and VSS 2.26% against 2.4%. The own checks
pass but for clock-slew (3 tree pins over 60 ps at SS, worst 65.4 ps), and
the IR map at 1.25 times the peak reads VDD 1.75% and VSS 2.24% against 3%.
Its stages ran at two commits, not from one clean clone, so it is not a release.
Records: `runs/scan_enable_split.rst`, `runs/release_1_2.rst`.

![Routed layout of run N](runs/routed.png)

The picture shows run `N`'s final database, drawn by
`scripts/layout_picture.py`: standard-cell density per 2.16 um bin, the
twelve macros, the MAC's notch, pins by edge and the 13 supply bumps at the
phase (25, 25) um, each over its five M9 pin strips. The supply straps are
left out; the IR maps show the grid.

The targets of the specification against run `N` (not signed off, commit
`9ecb359` for the layout) and run `L` (release 1.1, commit `1440ddb`) are
given in the table below. Run `A`, the first pass, is in
`runs/signoff_pass_1.rst`.

| Target | Limit | Run `N` (not signed off) | Run `L` (release 1.1, sign-off) | State of run `N` |
|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100%; way 0 flood: 1,920 beats in 1,920 cycles | 100% | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | 9 | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 | met |
| Bench, coverage, mutants | pass | pass (16 of 16 bench items, 98.9% of lines; mutants 29 of 30 and 19 of 20) | pass (16 of 16, 99.0% of lines) | met |
| Setup, both modes, SS to FF | 0 ps | +7.6 ps (func, SS, `u_sip_scanner.b_digit[27]` to `c_port_low[8]`); -76.6 ps before the threshold ECO | +8.9 ps | met |
| Hold, both modes, SS to FF | 0 ps | +2.9 ps (FF, rate bank 0 `addr_in[0]`), with the fakeram check derate | +0.6 ps, without the derate | met |
| Slew | Liberty's 320 ps | 0 over (308.4 ps at FF, a gate copy's `SE`) | 0 over (302.2 ps) | met |
| Clock pin slew at TT (sign-off) | 60 ps | 42.3 ps, 0 of 19,616 over | 50.1 ps | met |
| Every clock-tree pin, own check | 60 ps | 3 pins over at SS (84.2 ps), 2 at TT, 3 at FF; no register pin | 23 over at SS (132.3 ps) | **missed** |
| Port buffers | every port | every port buffered | every port buffered | met |
| Static IR drop at the workload | 2.4% | VDD 1.82%, **VSS 2.57%** | VDD 1.58%, VSS 2.11% | **missed** |
| Static IR drop at 1.25 times the peak | 3% | VDD 1.96%, VSS 2.75% (estimate) | VDD 1.66%, VSS 2.13% | met |
| Power at the workload (TT) | goal | 76.4 mW | 65.1 mW | met |
| DRC | no error beyond a stock block's | pass (258 rules) | pass | met |
| clk insertion at SS | under 300 ps | latest 294.3 ps | latest 444.6 ps | met |
| axil_clk against clk | within 30 ps | +7.3 ps at SS, +1.6 ps at FF | +3.0 ps, +0.3 ps | met |
| Port registers near the mean arrival | 5% of the period (44.4 ps) | 26.8 ps at SS, 0 of 1,041 over | 31.0 ps | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | met |
| Routing, LVS, placement, grid, macros | pass | pass (0 router violations) | pass | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact, shift passes | 16 chains, shift passes | met |
| SLVT share of cells | at most 28% | 11.17% | 9.37% | met |
| Utilization of the L | at most 70% placed | 67.7% | 63.9% | met |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | met |
| Placed instances | about 50,000 | 85,934 cells without buffers and ties (sign-off's count), 93,599 after synthesis | 73,730 cells without buffers and ties | over the estimate |
| Hand-off views and integrator's check | complete, consistent | 24 files with manifest (SIGNOFF FAIL); integrator's check passes at SS, TT and FF | 24 files with manifest; integrator's check passes | met, on a design not signed off |

## Releases

Each release was made from a clean clone of the repository with an empty
`build/` folder. Release 1.1 is the hand-off, and release 1.0 is kept for
its record. No ECO script or metal patch exists outside the flow: the
threshold and clock swaps on the routed database are the flow's own
`flow/eco_vt.tcl`, which every release ran.

| Item | Run `Q` (not a release) | Run `P` (not a release) | Run `N` (not a release) | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Commit | `a6dddc2` (synthesis, placement), `a82b0c0` (tree stage onwards) | `0e948a9` (synthesis, placement), `4ada1a4` (tree stage onwards) | `9ecb359` (layout), `16a470a` (sign-off run) | `1440ddb` | `97cf357` |
| Run | `make NUM_CORES=8 ROUTE_CORES=14 final`: tree stage 27 min, global route 1 h 10 min, detailed routing 2 h 9 min at 14 threads (0 violations, 40.3 GB peak); `signoff run --only slack,electrical,ir` | `make NUM_CORES=8 ROUTE_CORES=14 final`: tree stage 17 min, global route 40 min, detailed routing 1 h 2 min at 14 threads (0 violations, 41.2 GB peak); `make NUM_CORES=8 ROUTE_CORES=14 signoff` | `make NUM_CORES=8 ROUTE_CORES=14 final`: synthesis to placement 19 min, tree stage 16 min, global route 45 min, detailed routing 1 h 5 min at 14 threads (0 violations, 40.3 GB peak), final stage about 15 min; `make SIGNOFF_ARGS=--record signoff` | `L`: `make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff`, 4 h 11 min | `K`: `make NUM_CORES=8 SIGNOFF_ARGS=--release signoff` |
| Record | `runs/sram_clock_side.rst` | `runs/sram_clock_spacing.rst` | `runs/way_flood.rst` | `runs/closure_8.rst` | `runs/closure_7.rst` |
| Sign-off | `SIGNOFF FAIL vfv: 2 passed; failed: electrical` (three checks run) | `SIGNOFF FAIL vfv: 26 passed; failed: slack, electrical` | `SIGNOFF FAIL vfv: 26 passed; failed: ir` | `SIGNOFF PASS vfv: 28 passed` | `SIGNOFF PASS vfv: 28 passed` |
| Own checks failing | not run | clock-slew (3 tree pins over 60 ps at SS) | clock-slew (3 tree pins over 60 ps at SS) | clock-arrival (444.6 ps), clock-slew (23 pins) | the same, and integrator-check |

## RTL freeze

RTL freeze was declared with run `A` at commit `81f8be2`. The dialog table
was changed after freeze at commit `9830258`, with run `A`'s setup report as
the reason (`runs/setup_dialog.rst`). Runs `N` and `P` carry later RTL changes, not yet in a release:
the media port order (`101f503`), the Call-ID hash and null bytes
(`2a0578a`), the ingress and scanner timing (`a57a2e9`, `b7a5f79`) and
removals in the valid flops (`7ddc616`), each with its bench tests
(`runs/rtl_faults.rst`, `runs/way_flood.rst`).
The outline is unchanged, and the bump array moved to the phase (25, 25) um
chosen from the IR map (integration notes, section 2.3).

| Figure | Value |
|---|---|
| Bounding box | 256 x 160 um (40,960 um2) |
| Notch (the MAC's) | from (166.4, 88) to the northeast corner |
| L area | 34,509 um2 (33,585 um2 inside the core margin) |
| Design area placed, with scan | 19,869 um2 with macros (12,847 um2 of cells), runs `C` and `D` |
| Bumps | 13 on M9, 2 um strips in 20 um footprints on a 50 um checkerboard |

The bump map that `scripts/bump_map.tcl` writes for this outline is given
below (centres in um from the die origin).

| Bump | Net | x | y | Bump | Net | x | y |
|---|---|---|---|---|---|---|---|
| VDD_0_0 | VDD | 25 | 25 | VSS_0_1 | VSS | 25 | 75 |
| VDD_0_2 | VDD | 25 | 125 | VSS_1_0 | VSS | 75 | 25 |
| VDD_1_1 | VDD | 75 | 75 | VSS_1_2 | VSS | 75 | 125 |
| VDD_2_0 | VDD | 125 | 25 | VSS_2_1 | VSS | 125 | 75 |
| VDD_2_2 | VDD | 125 | 125 | VSS_3_0 | VSS | 175 | 25 |
| VDD_3_1 | VDD | 175 | 75 | VSS_4_1 | VSS | 225 | 75 |
| VDD_4_0 | VDD | 225 | 25 | | | | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file, `rtl/filelist.f` in compile order |
| `tb/`, `tests/cases/` | Self-checking testbench and reference model, gate-level benches (`tb/gate/`), SIP texts and bad inputs of the checks |
| `model/` | Murphi models of the dialog messages and of the table pipeline |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks (scan, clock tree, routing, hold repair) |
| `scripts/` | Own checks, bump map, hand-off views, pictures |
| `signoff/` | Sign-off configuration, the locked limits and the open items |
| `runs/` | Table and records of the runs, pictures and report excerpts |

## Tools

`signoff` (the installed sign-off command) is required, together with the
tools it drives. The flow needs OpenROAD-flow-scripts in `/opt/orfs/flow` (or
`FLOW_HOME`) with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
KLayout and Verilator. The gate-level simulations need Icarus Verilog 13 and
Verilator, the IR pictures Python 3 with NumPy and ImageMagick (`convert`).
`make model` needs Rumur (Debian package `rumur`).

## Commands

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/vfv.toml --only lock,design,bench,coverage,mutants`
(with the table comparison bench) and the bench's `test=wrap` (`make idle-wrap`) beside the flow from synthesis through
detailed placement, then the floorplan and scan check
(`scripts/check_floorplan.tcl`, which must fail on two bad inputs: a pin on the
notch and a cut scan link) beside `signoff run --early` on the placed
database. It took 22.8 minutes (4 threads for the flow, 4 for the checks
beside it) from a clean clone of commit `16a470a` with an empty HOME, beside
run `N`'s sign-off run. Other targets are listed below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow`; `final` makes the threshold ECO on the routed database first |
| `make signoff` | Every stage from the committed files to the final database (variant `base`), the whole sign-off run, then the own checks and the views (about 7 hours at `NUM_CORES=8`, most of it in detailed routing; `ROUTE_CORES=14` gives detailed routing alone 14 threads while the stages before it keep `NUM_CORES`, 4 h 11 min in run `L`); `SIGNOFF_ARGS=--release` gives the release run and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make check-final`, `scan-sim`, `xprop-sim`, `slvt-share`, `clock-arrival`, `clock-slew`, `ir-map` | Own checks on the final database or netlist |
| `make idle-wrap` | The bench's `test=wrap` across the 14-bit activity wrap, 2^20 core cycles (about 2 minutes at one thread, also in `make ci`) |
| `make media-drain-proof` | SymbiYosys proof that no media drain is pending in a sweep, and a cover that such a sweep is reached (about 2 minutes) |
| `make table-compare` | Bench runs with every table compared with the reference model (also an extra bench of the sign-off run) |
| `make table-valid-case` | Two media faults that only the table comparison shows (a removal that leaves its valid flop set, a count offer on a clear), each of which it must catch |
| `make cases` | Every own check on its bad input, each of which must fail |
| `make views`, `integrator-check` | Hand-off views into `build/views`, and the integrator's consistency check of them (integration notes) |
| `make picture`, `layout-picture` | Placement picture `runs/placed.png`, layout picture `runs/routed.png` from the final database |

`build/` is created by the flow. A link to a folder outside the checkout works
as well.

## Open items

* Run `R` passes the whole sign-off but is not a release; its views were
  written without the IR map, and the integrator's check passed on them.
* The IR map of run `R` puts the VSS share of M9 and M8 at 13.48 mV, over
  the 13 mV of the specification's drop budget (section 8.4), while the
  total (15.66 mV) stays under its 21 mV.
* Clock-tree slew (own check, run `R`): 3 tree pins over 60 ps at SS (worst
  65.4 ps at `clkbuf_leaf_233_clk_tree/A`), 1 at TT, 2 at FF, none a
  register clock pin. Sign-off's clock pin slew passes.
* After the global-route stage's last hold round, setup read -53.5 ps on
  global routes (a path into dialog way 1 `addr_in[6]` carried four of its
  buffers) and -76.6 ps on extraction, before the threshold ECO brought it
  to +7.6 ps with 88 swaps. The flow has no setup round after that hold
  round.
* One clock gate copy was left without a clock after the tree in run `N`
  (`u_egress.g_entry[5].u_gate.u_icg_split4`); `flow/cts_clock_pins.tcl`
  joins it to its sibling's clock net, but which step drops it is not
  known.
* No bench run takes more than two rows of the media window with the
  current RTL, so the window's full flag and rows 3 to 10 are exercised by
  no test. Mutant 15 (count entry 6, never loaded) survives for the same
  reason, and mutant 108 changes no output, since no drain is pending in a
  sweep (`make media-drain-proof`).
* `make table-compare` fails its `+test=dialogs +tables` run on three
  bucket entries: the rate table takes `BURST` some cycles after a message's
  last beat, the reference model at the last beat, and the interface does
  not say which.
* In the bench's null-byte sequence and in the way 0 flood, the SIP verdict
  takes exactly the 14-cycle bound, with no margin.
* The port register step of the tree stage can move a gated register only
  to a net under its own gate copy, and with a gate copy for every 16
  registers few such nets exist (design review, K2).
* Detailed routing peaks at 40.3 GB at 14 threads in run `N` on a machine
  of 48 GB, so nothing else heavy may run beside it.
* The timing models carry no OCV derate (`write_timing_model` leaves the
  SDC's derates out), so their arcs are about 5% optimistic against sign-off
  (integration notes, section 9.2).
* The bench's `test=wrap` (review rows E2, E3 and E4's age 16,383) passed on
  the RTL and on run `E`'s final netlist (run `w2`), not on the synthesized
  netlist of the current RTL.
* Size: 85,934 cells without buffers and ties in run `N` against the
  estimate of 50,000 (specification, section 10).
* Release 1.1 (run `L`) misses clock insertion (444.6 ps at SS) and meets
  hold without the fakeram check derate only; runs `N` and `Q` meet both
  but are not signed off.

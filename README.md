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

Commit `c24ab07` adds a clock slew ECO on the routed database
(`flow/eco_clock_slew.tcl`): a clock net with a load over 58 ps at SS or FF
on extracted parasitics has its driver copied for its slow loads, and its
nets are routed again, ahead of the threshold ECO. In release 1.2 one net,
`clknet_5_18_0_clk_tree`, broke the SDC's 60 ps limit on clock paths at
three of its pins at SS. Run `U` made the ECO on run `T`'s routed database (run `T` is
the flow of `7d8e048` rebuilt in the repository to the routed database,
and repeats release 1.2's run `S` to that point) and then ran
`make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff` in the
repository at `c24ab07`:

    SIGNOFF PASS vfv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup passes at +5.2 ps (func, SS) as in release 1.2, and hold at +0.3 ps
(FF, on release 1.2's worst path, `s_axis_tuser[107]` to
`u_ingress.port_user[107]`, which had +1.5 ps there); static drop at the
workload, power and cell area are release 1.2's (VDD 1.67%, VSS 2.26%,
76.4 mW, 15,607 um2). Every own check passes: check-final, scan-sim, xprop-sim, slvt-share
(11.24%), clock-arrival (latest `clk` register 286.6 ps at SS), clock-slew,
the IR map at 1.25 times the peak (VDD 1.75%, VSS 2.24%, estimate), the
views (24 files with their manifest) and the integrator's check, so
`make signoff` ended with `make signoff: every check passed`.
Every clock-tree pin is now under 60 ps: worst 54.0 ps at SS, 51.0 ps at
TT and 50.7 ps at FF, in both modes (`clkbuf_3_2_0_clk_tree_clkslew2_1/A`).
No release has been made from a clean clone of `c24ab07`; its layout
differs from release 1.2's by one clock buffer and four nets routed again.
Record: `runs/clock_slew_eco.rst`.

Release 1.2 (run `S`, commit `c8eed7c`) is the last release, made from a
clean clone. It is one
`make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff` from a
clean clone of `c8eed7c` with an empty `build/` folder, which rebuilt
the layout from synthesis to the final database (0 detailed-routing
violations) and ended its sign-off run with

    SIGNOFF PASS vfv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup passes at +5.2 ps (func, SS) and hold at +1.5 ps (FF), with the
fakeram check derate (`set_timing_derate -cell_check 1.10` on the fakeram
cells, both modes), which the hand-off SDC carries too. The static drop
at the workload is VDD 1.67% and VSS 2.26% against 2.4%, and the IR map at
1.25 times the peak VDD 1.75% and VSS 2.24% against 3% (estimate, on
the specification's SRAM figures); the grid is the one sized for that
peak. Of the own checks, check-final, scan-sim, xprop-sim, slvt-share (11.24%) and clock-arrival (latest `clk` register 286.6 ps at SS) pass, and clock-slew fails: 3 clock-tree pins over 60 ps at SS (worst 65.4 ps at `clkbuf_leaf_233_clk_tree/A`), 1 at TT, 2 at FF, none a register clock pin. Those pins break the SDC's 60 ps limit on clock paths, which the sign-off command does not read on tree pins; they are listed under
known issues below, by the names of the sign-off items they fall under. The views step wrote 24 files with their manifest, and
the integrator's check passed at SS, TT and FF. Record:
`runs/release_1_2.rst`.

Release 1.2 carries the mends of four faults of release 1.1. The tests
below ran in the sign-off run's bench on the released RTL:

| Fault in release 1.1 | Mend | Tests | Result on release 1.2 |
|---|---|---|---|
| Distinct Call-IDs of ordinary patterns share one dialog key, so a second call is dropped or replaces the first call's media endpoint | `2a0578a` (the hash of interface section 3.8) | `callid_pairs`, `callid_counter`, `callid_keys_model` | pass; 00000000 to 00099999 give 99,998 keys at seed 0 |
| A null byte inside a SIP payload ends the line, so an SDP address is malformed and a Call-ID cut short | `2a0578a` | `null_bytes` | pass; 641 null bytes, every egress byte compared |
| After a burst of SIP messages with three media updates each, RTP first beats leave 11 to 34 cycles after acceptance | `101f503` | `burst_latency_12`, `burst_latency_24` | pass; worst RTP first beat 9 cycles, 0 of 24 over 10 |
| The ingress stalls when RTP hits and SIP media updates share one media way | `7ddc616` | `way0_flood` | pass; 1,920 beats in 1,920 cycles, 0 stall cycles |

No ECO script or metal patch lies outside the flow: the threshold and
clock swaps on the routed database are the flow's own `flow/eco_vt.tcl`,
which the release run ran (108 cells swapped to SLVT for setup, no slew or clock swap).

![Routed layout of release 1.2](runs/routed.png)

The picture shows run `S`'s final database, drawn by
`scripts/layout_picture.py`: standard-cell density per 2.16 um bin, the
twelve macros, the MAC's notch, pins by edge and the 13 supply bumps at the
phase (25, 25) um, each over its five M9 pin strips. The supply straps are
left out; the IR maps show the grid.

The targets of the specification against release 1.2 (run `S`, commit
`c8eed7c`) and release 1.1 (run `L`, commit `1440ddb`) are given in the
table below. Run `A`, the first pass, is in `runs/signoff_pass_1.rst`; the
runs between the two releases are in `runs/README.rst`.

| Target | Limit | Release 1.2 (run `S`) | Release 1.1 (run `L`) | State of release 1.2 |
|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100%; way 0 flood: 1,920 beats in 1,920 cycles | 100% | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | 9 | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 | met |
| Bench, coverage, mutants | pass | pass (16 of 16 bench items, 98.9% of lines; mutants 27 of 30 and 19 of 20 by the design's own bench) | pass (16 of 16, 99.0% of lines) | met |
| Setup, both modes, SS to FF | 0 ps | +5.2 ps (func, SS, `u_dialog_table.captured_as_posted[2]` to `entry[22]`) | +8.9 ps | met |
| Hold, both modes, SS to FF | 0 ps | +1.5 ps (FF, `s_axis_tuser[107]` to `u_ingress.port_user[107]`), with the fakeram check derate | +0.6 ps, without the derate | met |
| Slew | Liberty's 320 ps | 0 over (304.5 ps at FF, `_140470_/A`) | 0 over (302.2 ps) | met |
| Clock pin slew at TT (sign-off) | 60 ps | 39.4 ps, 0 of 19,616 over | 50.1 ps | met |
| Every clock-tree pin, own check | 60 ps | 3 tree pins over 60 ps at SS (65.4 ps), 1 at TT, 2 at FF; no register pin. Run `U`: 0 over, worst 54.0 ps at SS | 23 over at SS (132.3 ps) | **missed** in release 1.2, met in run `U` |
| Port buffers | every port | every port buffered | every port buffered | met |
| Static IR drop at the workload | 2.4% | VDD 1.67%, VSS 2.26% | VDD 1.58%, VSS 2.11% | met |
| Static IR drop at 1.25 times the peak | 3% | VDD 1.75%, VSS 2.24% (estimate) | VDD 1.66%, VSS 2.13% | met |
| Power at the workload (TT) | goal | 76.4 mW | 65.1 mW | met |
| DRC | no error beyond a stock block's | pass (258 rules, 84 of 416 windows) | pass | met |
| clk insertion at SS | under 300 ps | latest 286.6 ps | latest 444.6 ps | met |
| axil_clk against clk | within 30 ps | +6.1 ps at SS, +2.1 ps at FF | +3.0 ps, +0.3 ps | met |
| Port registers near the mean arrival | 5% of the period (44.4 ps) | 17.6 ps at SS, 0 of 1,041 over | 31.0 ps | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | met |
| Routing, LVS, placement, grid, macros | pass | pass (0 router violations) | pass | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact, shift passes | 16 chains, shift passes | met |
| SLVT share of cells | at most 28% | 11.24% | 9.37% | met |
| Utilization of the L | at most 70% placed | 67.8% | 63.9% | met |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | met |
| Placed instances | about 50,000 | 85,934 cells without buffers and ties (sign-off's count), 93,599 after synthesis | 73,730 cells without buffers and ties | over the estimate |
| Hand-off views and integrator's check | complete, consistent | 24 files with their manifest; integrator's check passes at SS, TT and FF | 24 files with manifest; integrator's check passes | met |

## Releases

Each release was made from a clean clone of the repository with an empty
`build/` folder, in one `make signoff` with `SIGNOFF_ARGS=--release`.
Release 1.2 is the hand-off; releases 1.1 and 1.0 are kept for their
records.

| Item | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Commit | `c8eed7c` | `1440ddb` | `97cf357` |
| Run | `S`: `make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff`, 5 h 23 min | `L`: `make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff`, 4 h 11 min | `K`: `make NUM_CORES=8 SIGNOFF_ARGS=--release signoff` |
| Record | `runs/release_1_2.rst` | `runs/closure_8.rst` | `runs/closure_7.rst` |
| Sign-off | `SIGNOFF PASS vfv: 28 passed` | `SIGNOFF PASS vfv: 28 passed` | `SIGNOFF PASS vfv: 28 passed` |
| Own checks failing | clock-slew (3 tree pins over 60 ps at SS (65.4 ps), 1 at TT, 2 at FF) | clock-arrival (444.6 ps), clock-slew (23 pins) | the same, and integrator-check |
| Faults of release 1.1 (Status) | mended | present | present |

## RTL freeze

RTL freeze was declared with run `A` at commit `81f8be2`. The dialog table
was changed after freeze at commit `9830258`, with run `A`'s setup report as
the reason (`runs/setup_dialog.rst`). Release 1.2 carries later RTL changes:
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
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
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
database. It took 26.6 minutes (4 threads for the flow, 4 for the checks
beside it) from a clean clone of commit `63bb4b8` with an empty HOME, beside
run `S`'s final stage and sign-off run. Other targets are listed below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow`; `final` makes the clock slew ECO and then the threshold ECO on the routed database first |
| `make signoff` | Every stage from the committed files to the final database (variant `base`), the whole sign-off run, then the own checks and the views (about 7 hours at `NUM_CORES=8`, most of it in detailed routing; `ROUTE_CORES=14` gives detailed routing alone 14 threads while the stages before it keep `NUM_CORES`, 5 h 23 min in run `S`); `SIGNOFF_ARGS=--release` gives the release run and `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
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

## Known issues and open items

* Clock-tree slew of release 1.2, over the SDC's 60 ps limit on clock
  paths (`set_max_transition -clock_path`), mended by the clock slew ECO
  in run `U` but not yet in a release. The sign-off run passes its
  electrical check, which reads register clock pins at TT (39.4 ps), but
  these tree pins of release 1.2 break the constraint. Figures of a check of commit
  `7d8e048` from a clean checkout, whose worst pins the own clock-slew
  check on run `S` reads alike (65.4, 62.7 and 64.5 ps):
  - `vfv:electrical:slew/func/SS` and `vfv:electrical:slew/shift/SS`: 3
    pins over, worst `clkbuf_leaf_233_clk_tree/A` 65.4 ps, then
    `clkbuf_leaf_263_clk_tree/A` 62.9 ps.
  - `vfv:electrical:slew/func/TT` and `vfv:electrical:slew/shift/TT`: 1
    pin over, `clkbuf_leaf_233_clk_tree/A` 62.7 ps.
  - `vfv:electrical:slew/func/FF` and `vfv:electrical:slew/shift/FF`: 2
    pins over, worst `clkbuf_leaf_233_clk_tree/A` 64.5 ps, then
    `clkbuf_leaf_263_clk_tree/A` 61.5 ps.

  All are loads of `clknet_5_18_0_clk_tree`, one BUFx16f driving 10 leaf
  buffers and a dummy load over 35 by 17 um, which the split at global
  route (`flow/grt_clock_slew.tcl`, one pass before the repairs there)
  left whole: the final global routes of that stage read it at 65.1 ps
  (run `T`, the flow of commit `7d8e048` rebuilt to the routed database).
  The clock slew ECO gives its six slow loads to a copy of the driver
  (run `U`, `runs/clock_slew_eco.rst`).
* The clock slew ECO's detailed routing goes over the whole die on the
  routed database: 38 minutes and 40.3 GB at 14 threads for four nets in
  run `U`, after a first try that stopped after 16 minutes on a pin without
  an access point (DRT-1231) on an untouched scan enable net. The rule
  retries with that net routed again as well, so a clean build takes both
  tries.
* The IR map of release 1.2 puts the VSS share of M9 and M8 at 13.48 mV,
  over the 13 mV of the specification's drop budget (section 8.4), while
  the total (15.66 mV) stays under its 21 mV.
* Slack margins are thin: hold +0.3 ps at FF in run `U` and +1.5 ps in
  release 1.2 (`s_axis_tuser[107]` to its port register), and setup
  +5.2 ps at SS in both. Which of the clock slew ECO's four rerouted nets
  took 1.2 ps from that hold path, whose clocks come through neither half
  of the split net, was not traced. The flow has no setup round after
  the global-route stage's last hold round; in release 1.2 global routes
  read setup +2.5 ps after it, and the threshold ECO swapped 108 cells on
  the 16 paths within 5 ps of the limit.
* At the release bar, mutants are counted by the design's own bench alone:
  27 of 30 caught. Mutants 22 (a constant bit of the count offer on a
  clear) and 29 (bit 4 of a way count) of the media table are caught only
  by the table comparison bench; mutant 15 (count entry 6, never loaded)
  survives both, since no bench run takes more than two rows of the media
  window, so the window's full flag and rows 3 to 10 are exercised by no
  test. Control mutant 108 changes no output, since no drain is pending in
  a sweep (`make media-drain-proof`).
* One clock gate copy was left without a clock after the tree in run `N`
  (`u_egress.g_entry[5].u_gate.u_icg_split4`); `flow/cts_clock_pins.tcl`
  joins it to its sibling's clock net, but which step drops it is not
  known.
* `make table-compare` fails its `+test=dialogs +tables` run on three
  bucket entries: the rate table takes `BURST` some cycles after a message's
  last beat, the reference model at the last beat, and the interface does
  not say which.
* In the bench's null-byte sequence and in the way 0 flood, the SIP verdict
  takes exactly the 14-cycle bound, with no margin.
* The port register step of the tree stage can move a gated register only
  to a net under its own gate copy, and with a gate copy for every 16
  registers few such nets exist (design review, K2).
* Detailed routing peaks at 40.9 GB at 14 threads in run `S` on a machine
  of 48 GB, so nothing else heavy may run beside it.
* DRC reads a sample of 84 of the die's 416 windows in each sign-off run;
  the whole die was not checked.
* The release clone has no locked limits beside it, so sign-off's lock
  check was not applicable there; `signoff lock` in the repository gives
  `LOCK PASS`, and run `R`'s whole sign-off in the repository passed it.
* The timing models carry no OCV derate (`write_timing_model` leaves the
  SDC's derates out), so their arcs are about 5% optimistic against sign-off
  (integration notes, section 9.2).
* The bench's `test=wrap` (review rows E2, E3 and E4's age 16,383) passed on
  the RTL and on run `E`'s final netlist (run `w2`), not on the synthesized
  netlist of the current RTL.
* Size: 85,934 cells without buffers and ties in release 1.2 against the
  estimate of 50,000 (specification, section 10).

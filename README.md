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

![Routed layout of the L-shaped outline](runs/routed.png)

The picture shows the routed design of run `D` (from its final database, by
`scripts/layout_picture.py`): standard-cell density per 2.16 um bin, the
twelve macros, the MAC's notch, pins by edge and the 13 supply bumps at the
phase (25, 25) um. The supply straps are left out on purpose; the IR maps
show the grid.

## Status

The design is **not signed off**. The best routed database with a whole
sign-off run is that of run `D`, a `make signoff` from a clean clone of commit `a687abf` through
detailed routing (record `runs/closure_2.rst`). It routed with no violation,
and its sign-off run passes every check except `slack` (setup -20.1 ps at
SS, hold -25.4 ps at FF) and `clocks` (one port register 77.3 ps from the
mean against 44.4 ps), both listed in `signoff/pending`: SIGNOFF OPEN, 25
passed, figures recorded in `runs/signoff.csv`. Run `D`'s final stage,
sign-off run and own checks ran at commit `149abf9`, whose changes after
`a687abf` touch only the ECO, the sign-off target and the records.

The routed ECO cannot run on this machine. With the guides of every
untouched net removed, its router took only the 1,437 changed nets, but its
first pass held 38.9 GB at 20% and was stopped at 43.5 GB of the machine's
47 GB (`runs/closure_3.rst`). The repairs therefore run at global route, before
the one detailed route: `flow/grt_repair.tcl` adds a second setup round with
a 10 ps margin and two rounds of hold repair. On run `D`'s global-route
database (run `E`) they took setup from -13.4 to -5.7 ps and hold from -23.7
to -4.4 ps on the global router's estimates. Run `E` then routed with no
violation after eight passes (3 h 17 min), and sign-off's slack and clocks
checks alone on its final database give hold met in both modes at every
corner (worst +0.8 ps at FF) and setup -20.8 ps at SS, on the same path as
run `D`: SIGNOFF PARTIAL, open: slack, clocks. Of the own checks, check-final,
scan-sim, xprop-sim and slvt-share pass and clock-arrival and clock-slew fail
as in run `D`; the whole sign-off run, ir-map and the views of run `E` were
stopped with this session, so run `D` stays the database of the views, the
picture and `runs/signoff.csv`.

The targets of the specification against run `A` (the first pass), run `D`
and run `E` are given in the table below. Run `A`'s figures come from commits
`44f370e` to `51f2a11`, run `D`'s from `a687abf` (stages) and `149abf9`
(final stage and sign-off), and run `E`'s from run `D`'s stages up to global
route, `e6bff35` and `3c768bc` (global-route repairs) and `3c768bc`
(detailed routing, final stage, and sign-off's slack and clocks checks);
every run is listed in `runs/README.rst`.

| Target | Limit | Run `A` (sign-off) | Run `D` (sign-off) | Run `E` (slack and clocks only) | State |
|---|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100% | 100% | (not run) | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | 9 | (not run) | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 | (not run) | met |
| Bench, coverage, mutants | pass | pass, 26 of 30 mutants | pass (16 of 16 bench items, 99.0% of lines) | (not run) | met |
| Setup, both modes, SS and FF | 0 ps | -205.5 ps (func, SS) | -20.1 ps (func, SS), 19 endpoints, TNS -0.19 ns | -20.8 ps (func, SS), 14 endpoints, TNS -0.09 ns | **missed** |
| Hold, both modes, SS and FF | 0 ps | -87.3 ps (FF), 3,169 endpoints | -25.4 ps (FF), 108 endpoints; -12.9 ps (TT) | met: worst +0.8 ps (FF), +13.7 ps (TT), +24.2 ps (SS) | met in run `E` |
| Slew | Liberty's 320 ps | 129 pins over | 0 over (worst 300.2 ps) | (not run) | met |
| Clock pin slew at TT (sign-off) | 60 ps | 80.3 ps, 45 pins | 58.2 ps | 57.6 ps | met |
| Every clock-tree pin, own check | 60 ps | 861 pins over at SS | 30 pins over at SS (98.0 ps), 24 at TT, 23 at FF | 37 pins over at SS (97.4 ps), 25 at TT | **missed** |
| Port buffers | every port | 6 scan inputs without | every port buffered | (not run) | met |
| Static IR drop at the workload | 2.4% | VDD 3.34%, VSS 4.14% | VDD 1.23%, VSS 1.68% | (not run) | met |
| Static IR drop at 1.25 times the peak | 3% | VDD 4.93%, VSS 5.29% (double count) | VDD 1.18%, VSS 1.66% at 72.6 mW (estimate, SRAM figures of the specification) | (not run) | met |
| Power at the workload (TT) | goal | 93.7 mW (with the old macro figure) | 65.0 mW | (not run) | met |
| DRC | no error beyond a stock block's | M9.W.5 at 11 bump pads | pass | (not run) | met |
| clk insertion at SS | under 300 ps | latest 420.1 ps, mean 341.1 | latest 431.1 ps, mean 353.8 | latest 431.1 ps, mean 354.0 | **missed** |
| axil_clk against clk | within 30 ps | -31.5 ps at FF | +4.9 ps at SS, +1.8 ps at FF | (not run) | met |
| Port registers near the mean arrival | 5% of the period (44.4 ps) | pass | 77.3 ps at SS (`u_egress.m_axis_tvalid`) | 77.1 ps at SS (`u_egress.m_axis_tvalid`) | **missed** |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | (not run) | met |
| Routing, LVS, placement, grid, macros | pass | pass | pass (no LVS deck in the kit; metal traced to pins) | 0 violations after eight passes (routing check not run) | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact | 16 chains intact, shift passes | 16 chains intact, shift passes | met |
| SLVT share of cells | at most 28% | 8.77% of logic | 9.36% of cells | 9.29% of cells | met |
| Utilization of the L | at most 70% placed | 65.3% routed | 63.5% | (not run) | met |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | (not run) | met |
| Placed instances | about 50,000 | 85,229 | 94,904 before fill | (not run) | over the estimate |
| Hand-off views and integrator's check | complete, consistent | run `A`'s views | 24 files with manifest (SIGNOFF OPEN); integrator's check: port timing, SDC and netlist items pass, bump item fails at 9 of 13 bumps (pads over both rails' M9) | (not run) | **missed** |

## RTL freeze

RTL freeze was declared with run `A` at commit `81f8be2`. The dialog table
was changed after freeze at commit `9830258`, with run `A`'s setup report as
the reason (`runs/setup_dialog.rst`), and the frozen RTL is now that commit's.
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
|---|---|---|---|---|---|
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
database. It took 12.5 minutes (4 threads for the flow, 4 for the checks beside
it) in a clean clone with an empty HOME (commit `43495d6`). Other targets are
listed below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow` |
| `make signoff` | Every stage from the committed files to the final database (variant `base`), the whole sign-off run, then the own checks and the views (about 5 hours at 8 threads, 3.5 of them in detailed routing) |
| `make eco` | Slew, setup and hold repair on a copy of the routed database with extracted parasitics, routed again, as variant `eco`; its detailed routing takes every net again and has not finished (open item) |
| `make check-final`, `scan-sim`, `xprop-sim`, `slvt-share`, `clock-arrival`, `clock-slew`, `ir-map` | Own checks on the final database or netlist |
| `make idle-wrap` | The bench's `test=wrap` across the 14-bit activity wrap, 2^20 core cycles (about 2 minutes at one thread, also in `make ci`) |
| `make media-drain-proof` | SymbiYosys proof that no media drain is pending in a sweep, and a cover that such a sweep is reached (about 2 minutes) |
| `make table-compare` | Bench runs with every table compared with the reference model (also an extra bench of the sign-off run) |
| `make cases` | Every own check on its bad input, each of which must fail |
| `make views`, `integrator-check` | Hand-off views into `build/views`, and the integrator's consistency check of them (integration notes) |
| `make picture`, `layout-picture` | Placement picture `runs/placed.png`, layout picture `runs/routed.png` from the final database |

`build/` is created by the flow. A link to a folder outside the checkout works
as well.

## Open items

* Setup: -20.8 ps at SS in run `E` (-20.1 ps in run `D`), 14 endpoints, on
  `u_sip_scanner.tail[35]` to `u_sip_scanner.c_kind_hits[6]`. The launch
  clock (stage-a gate, behind a slew split buffer) arrives 72 ps after the
  capture clock (stage-b gate), and the launching SDFHx1 drives 11 loads at
  192 ps of slew. Global routing read this path about 15 ps better than
  extraction, so the repairs there (-5.7 ps) did not reach it. Three attempts
  failed: the routed ECO routing every net again (run `D`), the routed ECO
  with the kept wires (38.9 GB at 20% of its first pass, stopped at 43.5 GB
  of 47 GB), and the repairs at global route (run `E`). The mend is in the
  tree stage (the two gates' groups balanced, or a useful skew on this
  stage) and a stronger launching flop or a buffered fan-out. Hold is met
  in run `E`.
* `u_egress.m_axis_tvalid` is clocked 77.3 ps after the port registers' mean
  at SS, through a clock slew split buffer whose group spans 67 um. On run
  `D`'s global-route database no clock net within 30 um of it arrives near
  the mean, so a move to another net cannot mend it. The slew split of the
  tree stage must keep port registers within the port window.
* Clock trees: insertion (latest register 431.1 ps against 300 ps), 88 ps from
  the `clk` port to the tree's root and a balancing chain at the root of the
  ungated tree; 30 tree pins over 60 ps at SS in the own check, most of them
  leaf buffer inputs on long branch nets. The tree's M5 wire model reads
  these nets at about 40% of their global-route slew, which is why the tree
  stage does not see them.
* The bump pads: each 20 um footprint covers M9 straps of both rails (3.2 um
  interleave), so the integrator's check fails at 9 of 13 bumps (integration
  notes, section 10.2). Pads on the Pad layer pass it but take both supply
  nets above M9, the specification's top supply layer, and fail sign-off's
  routing check. The other rail's M9 straps must be left out under each
  footprint when the grid is drawn, which needs a new floorplan.
* The release (1.0) is not made, since no database is signed off.
* Mutant 106 of the media table survives the sign-off mutants check, whose
  prover leaves it undecided. `make media-drain-proof` proves by k-induction
  that no media drain is pending in a sweep, so the mutant changes no output,
  under assumptions about the verdict unit that only the bench checks
  (`runs/idle_wrap.rst`).
* The bench's `test=wrap` (review rows E2, E3 and E4's age 16,383) runs on the
  RTL only, not on the synthesized or final netlist.
* Size: 94,904 instances before fill in run `D` against the estimate of
  50,000, section 10 of the specification.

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

The picture shows the routed design of run `H` (from its final database, by
`scripts/layout_picture.py`): standard-cell density per 2.16 um bin, the
twelve macros, the MAC's notch, pins by edge and the 13 supply bumps at the
phase (25, 25) um. The supply straps are left out on purpose; the IR maps
show the grid.

## Status

The design is **not signed off**. The figures below come from commit
`087d7af` and the runs named with them, all listed in `runs/README.rst`.

Run `H` is the best database. It is run `D`'s tree-stage database with the
port register step of `flow/cts_port_regs.tcl` (now counting every port
register of `clk`, 846, as sign-off does), then global route with its
repairs, detailed routing (no violation after 3 h 14 min) and the final stage
with the threshold ECO (`flow/eco_vt.tcl`: 65 LVT cells on paths within 5 ps
of their limit took their SLVT twins, which took setup from -4.0 to +7.3 ps
on the ECO's extraction, and 2 slew swaps). Its stages ran one by one in its
clone from commits `0c9e50b` (tree step, global and detailed route) and
`087d7af` (final stage), then `make signoff` there on its final database
(record `runs/closure_5.rst`):

    SIGNOFF FAIL vfv (not signed off): 26 passed; failed: clocks; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

Slack (setup +7.8 ps at SS, hold +6.6 ps at FF), electrical, LVS, DRC,
routing, IR and every other check pass. Every port register lies inside the
44.4 ps window (41.2 ps at SS). The one miss is the clock pin slew of
`u_media_table.s2_port[7]` at TT, 61.8 ps against 60 ps: the tree stage's
step moved that flop 26.5 um to another leaf net, of which it became the far
end. `signoff/pending` now holds it as `vfv:clocks`. Of the own checks,
check-final, scan-sim, xprop-sim, slvt-share (9.46%) and ir-map (VDD 1.17%,
VSS 1.66% at 1.25 times the peak, estimate) pass; clock-arrival (latest
register 435.2 ps at SS against 300 ps) and clock-slew (23 tree pins over
60 ps at SS) fail.

The threshold ECO also gained two steps this round, both tried on run `G`'s
routed database (trial `Gc`): capture clock swaps, which give the clock
buffers above a still-failing register their LVT twins, so that its clock
arrives later (run `G`: -7.2 to +0.9 ps), and slew swaps for data pins within
5% of the limit (run `G`'s `u_icg/ENA` 320.5 to 281.1 ps). Run `H` took two
slew swaps and no capture clock swap. A `make signoff` from a clean checkout was not run this
round (about 5 hours), so neither issue's exit is reached.

The targets of the specification against run `A` (the first pass), run `E`
and run `H` are given in the table below. Run `A`'s figures come from commits
`44f370e` to `51f2a11`, run `E`'s from `3c768bc` (its `make signoff`) with
the threshold ECO of `vtE` at `faa0644`, and run `H`'s from `0c9e50b` (tree
step to detailed routing) and `087d7af` (final stage, `make signoff`).

| Target | Limit | Run `A` (sign-off) | Run `E` (sign-off) | Run `H` (sign-off) | State |
|---|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100% | 100% | 100% | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | 9 | 9 | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 | 14 | met |
| Bench, coverage, mutants | pass | pass, 26 of 30 mutants | pass | pass (16 of 16 bench items, 99.0% of lines, 93.3% of mutants; survivor 106) | met |
| Setup, both modes, SS and FF | 0 ps | -205.5 ps (func, SS) | -20.8 ps (func, SS); `vtE` +7.9 ps | +7.8 ps (func, SS, `m_axis_tready` to the skid gate's enable); -4.0 ps before the threshold ECO | met |
| Hold, both modes, SS and FF | 0 ps | -87.3 ps (FF), 3,169 endpoints | +0.8 ps (FF) | +6.6 ps (FF), +14.5 ps (TT), +27.9 ps (SS) | met |
| Slew | Liberty's 320 ps | 129 pins over | 0 over (302.1 ps) | 0 over (299.8 ps at FF) | met |
| Clock pin slew at TT (sign-off) | 60 ps | 80.3 ps, 45 pins | 57.6 ps | 61.8 ps at one pin (`u_media_table.s2_port[7]`) | **missed** |
| Every clock-tree pin, own check | 60 ps | 861 pins over at SS | 37 pins over at SS (97.4 ps) | 23 pins over at SS (109.1 ps), 13 at TT, 14 at FF | **missed** |
| Port buffers | every port | 6 scan inputs without | every port buffered | every port buffered | met |
| Static IR drop at the workload | 2.4% | VDD 3.34%, VSS 4.14% | VDD 1.23%, VSS 1.68% | VDD 1.23%, VSS 1.68% | met |
| Static IR drop at 1.25 times the peak | 3% | VDD 4.93%, VSS 5.29% (double count) | VDD 1.16%, VSS 1.65% (estimate) | VDD 1.17%, VSS 1.66% at 72.7 mW (estimate, SRAM figures of the specification) | met |
| Power at the workload (TT) | goal | 93.7 mW (with the old macro figure) | 65.1 mW | 65.0 mW | met |
| DRC | no error beyond a stock block's | M9.W.5 at 11 bump pads | pass | pass | met |
| clk insertion at SS | under 300 ps | latest 420.1 ps, mean 341.1 | latest 431.1 ps, mean 354.0 | latest 435.2 ps, mean 353.2 | **missed** |
| axil_clk against clk | within 30 ps | -31.5 ps at FF | +5.8 ps at SS, +2.5 ps at FF | +6.0 ps at SS, +2.6 ps at FF | met |
| Port registers near the mean arrival | 5% of the period (44.4 ps) | pass | 77.1 ps at SS (`u_egress.m_axis_tvalid`) | 41.2 ps at SS (`u_media_table.s2_port[7]`), 0 of 846 over | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | pass | met |
| Routing, LVS, placement, grid, macros | pass | pass | pass (no LVS deck in the kit; metal traced to pins) | pass (the same) | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact | 16 chains intact, shift passes | 16 chains intact, shift passes | met |
| SLVT share of cells | at most 28% | 8.77% of logic | 9.29% of cells | 9.46% of cells | met |
| Utilization of the L | at most 70% placed | 65.3% routed | 63.7% | 63.8% | met |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | 40,960 um2 | met |
| Placed instances | about 50,000 | 85,229 | 90,735 placed cells (sign-off's count) | 73,730 cells without buffers and ties (sign-off's count) | over the estimate |
| Hand-off views and integrator's check | complete, consistent | run `A`'s views | 24 files with manifest; integrator's check fails the bump item at 9 of 13 bumps (pads over both rails' M9) | 24 files with manifest (SIGNOFF FAIL); integrator's check fails the bump item as before and port timing at FF (`rst_n` 3.1 ps short of its hold budget); SDC and netlist items pass | **missed** |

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
database. It took 12.5 minutes (4 threads for the flow, 4 for the checks beside
it) in a clean clone with an empty HOME (commit `43495d6`). Other targets are
listed below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow`; `final` makes the threshold ECO on the routed database first |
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

* Clock pin slew (sign-off `clocks`): run `H` has one clock pin over the
  60 ps limit at TT, `u_media_table.s2_port[7]/CLK` at 61.8 ps, in both
  modes. The tree stage's port register step moved that flop 26.5 um onto
  another leaf net, of which it became the far end; the step weighs the
  arrival only, and must also hold the moved pin's slew and keep it within
  the span of the receiving net's sinks. That needs a new run from the tree
  stage (about 4 hours). Three attempts at the port register window came
  before: run `E` without the step (77.1 ps), run `G` with a step that read
  only the registers without a bus index (60.1 ps), and run `H`, which meets
  the window (41.2 ps) but for this slew. No routed ECO can move a clock
  pin: the routed ECO with buffers cannot route on this machine.
* The integrator's check on run `H`'s views fails its port timing item at
  FF: `rst_n` misses its hold budget by 3.1 ps in the timing model, while
  sign-off's hold check passes (+6.6 ps). It passed on run `D`'s views; its
  cause was not read. The integration notes still give run `D`'s figures.
* Setup is met in run `H` (+7.8 ps) by the threshold ECO alone. Its capture
  clock swaps were tried only on run `G`'s database (trial `Gc`, not judged
  by sign-off).
* Clock trees: insertion (latest register 435.2 ps in run `H`, 431.1 ps in
  run `E`, against 300 ps), 88 ps from the `clk` port to the tree's root and
  a balancing chain at the root of the ungated tree; 23 tree pins over 60 ps
  at SS in the own check (run `H`), most of them inputs of leaf and
  slew-split buffers on long branch nets, which the tree's M5 wire model
  reads at about 40% of their global-route slew.
* The bump pads: each 20 um footprint covers M9 straps of both rails (3.2 um
  interleave), so the integrator's check fails at 9 of 13 bumps (integration
  notes, section 10.2). Pads on the Pad layer pass it but take both supply
  nets above M9, the specification's top supply layer, and fail sign-off's
  routing check. The other rail's M9 straps must be left out under each
  footprint when the grid is drawn, which needs a new floorplan.
* The release (1.0) is not made, since no database is signed off, and no
  `make signoff` from a clean checkout has run since run `D`: run `H`'s
  stages ran one by one in its clone from run `D`'s tree-stage database.
* Mutant 106 of the media table survives the sign-off mutants check, whose
  prover leaves it undecided. `make media-drain-proof` proves by k-induction
  that no media drain is pending in a sweep, so the mutant changes no output,
  under assumptions about the verdict unit that only the bench checks
  (`runs/idle_wrap.rst`).
* The bench's `test=wrap` (review rows E2, E3 and E4's age 16,383) passed on
  the RTL and on run `E`'s final netlist (run `w2`, functional cell models
  without assertions), not on the synthesized netlist.
* Size: 94,904 instances before fill in run `D` against the estimate of
  50,000, section 10 of the specification.

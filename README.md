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

The picture shows the routed design of run `J` (from its final database, by
`scripts/layout_picture.py`): standard-cell density per 2.16 um bin, the
twelve macros, the MAC's notch, pins by edge and the 13 supply bumps at the
phase (25, 25) um. The supply straps are left out on purpose; the IR maps
show the grid.

## Status

Run `J` gives **SIGNOFF PASS** for level `vfv` in both modes. The block is
not yet released: two of the project's own checks still fail on it
(clock-arrival and clock-slew), the integrator's check fails on the bump
pads, and the run was made stage by stage in a clone rather than as one
`make signoff` from a clean checkout. The figures below come from the runs
named with them, all listed in `runs/README.rst`.

Run `J` is run `D`'s tree-stage database with the port register step of
`flow/cts_port_regs.tcl` at commit `f67b45e`, which no longer moves a
register to a clock net whose driver lies across a macro from it. Run `H`'s
step had moved `u_media_table.s2_port[7]` to a leaf buffer on the far side of
media way 0, global route went round the macro, and that clock pin was
sign-off's one miss (61.8 ps at TT). In run `J` the pin reads 36.4 ps on
global-route parasitics against run `H`'s 74.8 ps. Global route, detailed
routing (no violation after 3 h 54 min) and the final stage followed, the
last at commit `bad9d10` with the threshold ECO of `flow/eco_vt.tcl` (94
SLVT swaps took setup from -29.5 to +5.7 ps on the ECO's extraction, 2 slew
swaps, and 3 new launch clock swaps took hold from -0.5 to +0.5 ps). Then
`make -o final signoff` ran in the clone on its final database (record
`runs/closure_6.rst`):

    SIGNOFF PASS vfv: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults, record

Setup is +8.9 ps at SS and hold +0.5 ps at FF in both modes, sign-off's
clock pin slew 50.1 ps at TT, and every port register lies within 31.0 ps of
the mean (44.4 ps allowed). Of the own checks, check-final, scan-sim,
xprop-sim, slvt-share (9.37%) and ir-map pass. clock-arrival (latest
register 444.6 ps at SS against 300 ps) and clock-slew (23 tree pins over
60 ps at SS, none a register pin) fail and stay in `signoff/pending`.

This round also corrected item b of the integrator's check, which had read
`rst_n` 3.1 ps short of its hold budget on run `H`'s views by taking the
`clk` tree off an `axil_clk` arc. It now times the model with propagated
clocks and passes at every corner. The timing models' comment now says that
their arcs carry no OCV derate, because `write_timing_model` leaves it out.

The targets of the specification against run `A` (the first pass), run `H`
and run `J` are given in the table below. Run `A`'s figures come from commits
`44f370e` to `51f2a11`, run `H`'s from `0c9e50b` (tree step to detailed
routing) and `087d7af` (final stage, `make signoff`), and run `J`'s from
`f67b45e` (tree step to detailed routing) and `bad9d10` (final stage,
`make signoff`).

| Target | Limit | Run `A` (sign-off) | Run `H` (sign-off) | Run `J` (sign-off) | State |
|---|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100% | 100% | 100% | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | 9 | 9 | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 | 14 | met |
| Bench, coverage, mutants | pass | pass, 26 of 30 mutants | pass (16 of 16 bench items, 99.0% of lines, 93.3% of mutants; survivor 106) | pass (16 of 16 bench items, 99.0% of lines; mutants pass) | met |
| Setup, both modes, SS and FF | 0 ps | -205.5 ps (func, SS) | +7.8 ps (func, SS, `m_axis_tready` to the skid gate's enable); -4.0 ps before the threshold ECO | +8.9 ps (func, SS, to `scan_out[8]`); -29.5 ps before the threshold ECO | met |
| Hold, both modes, SS and FF | 0 ps | -87.3 ps (FF), 3,169 endpoints | +6.6 ps (FF), +14.5 ps (TT), +27.9 ps (SS) | +0.5 ps (FF, media way 2 `wd_in[17]`), +14.0 ps (TT), +26.1 ps (SS); -0.5 ps before the launch clock swaps | met |
| Slew | Liberty's 320 ps | 129 pins over | 0 over (299.8 ps at FF) | 0 over (302.2 ps at SS) | met |
| Clock pin slew at TT (sign-off) | 60 ps | 80.3 ps, 45 pins | 61.8 ps at one pin (`u_media_table.s2_port[7]`) | 50.1 ps, 0 of 18,967 over | met |
| Every clock-tree pin, own check | 60 ps | 861 pins over at SS | 23 pins over at SS (109.1 ps), 13 at TT, 14 at FF | 23 pins over at SS (132.3 ps), 15 at TT, 16 at FF; no register pin | **missed** |
| Port buffers | every port | 6 scan inputs without | every port buffered | every port buffered | met |
| Static IR drop at the workload | 2.4% | VDD 3.34%, VSS 4.14% | VDD 1.23%, VSS 1.68% | VDD 1.23%, VSS 1.68% | met |
| Static IR drop at 1.25 times the peak | 3% | VDD 4.93%, VSS 5.29% (double count) | VDD 1.17%, VSS 1.66% at 72.7 mW (estimate, SRAM figures of the specification) | VDD 1.18%, VSS 1.66% (estimate, SRAM figures of the specification) | met |
| Power at the workload (TT) | goal | 93.7 mW (with the old macro figure) | 65.0 mW | 65.1 mW | met |
| DRC | no error beyond a stock block's | M9.W.5 at 11 bump pads | pass | pass | met |
| clk insertion at SS | under 300 ps | latest 420.1 ps, mean 341.1 | latest 435.2 ps, mean 353.2 | latest 444.6 ps, mean 355.2 | **missed** |
| axil_clk against clk | within 30 ps | -31.5 ps at FF | +6.0 ps at SS, +2.6 ps at FF | +3.0 ps at SS, +0.3 ps at FF | met |
| Port registers near the mean arrival | 5% of the period (44.4 ps) | pass | 41.2 ps at SS (`u_media_table.s2_port[7]`), 0 of 846 over | 31.0 ps at SS, 0 of 846 over | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | pass | met |
| Routing, LVS, placement, grid, macros | pass | pass | pass (the same) | pass (the same) | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact | 16 chains intact, shift passes | 16 chains intact, shift passes | met |
| SLVT share of cells | at most 28% | 8.77% of logic | 9.46% of cells | 9.37% of cells | met |
| Utilization of the L | at most 70% placed | 65.3% routed | 63.8% | 63.9% | met |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | 40,960 um2 | met |
| Placed instances | about 50,000 | 85,229 | 73,730 cells without buffers and ties (sign-off's count) | 73,730 cells without buffers and ties (sign-off's count), 91,523 placed | over the estimate |
| Hand-off views and integrator's check | complete, consistent | run `A`'s views | 24 files with manifest (SIGNOFF FAIL); integrator's check fails the bump item as before and port timing at FF (`rst_n` 3.1 ps short of its hold budget); SDC and netlist items pass | 24 files with manifest (SIGNOFF PASS); integrator's check fails the bump item at 9 of 13 bumps, port timing passes at SS, TT and FF, SDC and netlist items pass | **missed** |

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

* Sign-off passes on run `J`, but its stages ran one by one in a clone from
  run `D`'s tree-stage database (commits `f67b45e` and `bad9d10`), not as
  one `make signoff` from a clean checkout (about 6 hours), so neither
  issue's exit and no release is reached yet.
* Hold in run `J` is met by 0.5 ps at FF at media way 2's `wd_in[17]`, by a
  launch clock swap on the routed database. Global route had left four media
  SRAM pins under its 10 ps hold margin, where hold repair found no buffer
  that kept setup.
* Clock trees: insertion (latest register 444.6 ps in run `J`, 435.2 ps in
  run `H`, against 300 ps), 88 ps from the `clk` port to the tree's root and
  a balancing chain at the root of the ungated tree; 23 tree pins over 60 ps
  at SS in the own check (run `J`, worst 132.3 ps), most of them inputs of leaf and
  slew-split buffers on long branch nets, which the tree's M5 wire model
  reads at about 40% of their global-route slew.
* The bump pads: in run `J` each 20 um footprint covers M9 straps of both
  rails, so the integrator's check fails at 9 of 13 bumps. Commit `7d85e30`
  draws each footprint as five M9 strips of its own net with both rails'
  straps cut back clear of it. On run `J`'s final database this passes item
  a at 13 of 13 bumps, and sign-off's grid, LVS, routing, DRC and IR checks
  pass (IR at the workload VDD 1.58%, VSS 2.11%; `runs/closure_7.rst`). It
  reaches a signed-off database only with a `make signoff` at that commit or
  later.
* The release (1.0): run `K`, one `make signoff` from a clean clone of
  `97cf357` with the sign-off run in release form, repeats run `J` stage by
  stage (`runs/closure_7.rst`). Its result is not yet recorded here.
* Setup on extraction is 25 ps worse than on global routes in run `J`. The
  extracted worst path had +20.2 ps on global routes, just outside the
  second setup round's 20 ps margin, and lost 49.7 ps, mostly at weak
  drivers whose nets extract with 12 to 41% more capacitance than the
  global-route estimate (`runs/closure_7.rst`, section 3). No fix was tried.
* The timing models carry no OCV derate (`write_timing_model` leaves the
  SDC's derates out), so their arcs are about 5% optimistic against sign-off
  (integration notes, section 9.2).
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

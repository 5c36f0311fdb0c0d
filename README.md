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

The picture shows the routed design of run `A` (from its final database, by
`scripts/layout_picture.py`): standard-cell density per 2.16 um bin, the
twelve macros, the MAC's notch, pins by edge and the 13 supply bumps as run
`A` placed them. The supply straps are left out on purpose; the IR maps show
the grid.

## Status

The design is **not signed off**. Every stage from synthesis to GDS has run
once from a clean checkout with the whole sign-off run (run `A` of
`runs/README.rst`, record `runs/signoff_pass_1.rst`). A first closure round
has since changed the RTL of the dialog table, the supply grid and bumps,
the clock trees, the scan chains and the repair stages, and added the
routed ECO to `make signoff`. Its fixes were judged on run `A`'s databases
and on the stages of run `C`, a `make signoff` from a clean clone of commit
`54e1390` (resumed at the tree stage at `9ed2726`), which had reached detailed
routing at this commit. No database with the new RTL, grid and trees has been
signed off yet. The round's results by class are in `runs/closure_1.rst`.

The targets of the specification against the last signed-off figures (run
`A`) and the best figure of the closure round are given in the table below.
Run `A`'s flow and sign-off figures come from commits `44f370e` to `51f2a11`;
the closure figures name their run, all listed in `runs/README.rst`.

| Target | Limit | Run `A` (sign-off) | Closure round, best so far | State |
|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100% | unchanged (bench) | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | unchanged (bench) | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 (bench, new RTL) | met |
| Bench, coverage, mutants | pass | pass, 26 of 30 mutants | pass, 30 of 30 mutants, control 19 of 20 | met |
| Setup, both modes, SS and FF | 0 ps | -205.5 ps (func, SS) | -56.5 ps at global route, run `C` | **missed** |
| Hold, both modes, SS and FF | 0 ps | -87.3 ps (FF), 3,169 endpoints | met after the tree, -35.3 ps at global route, run `C` | **missed** |
| Slew | Liberty's 320 ps | 129 pins over | repaired at global route with a 20% margin, run `C` | open |
| Clock pin slew | 60 ps | 80.3 ps at TT, 45 pins | four SRAM clock pins up to 95.6 ps at SS, run `ctd` (estimate) | **missed** |
| Port buffers | every port | 6 scan inputs without | all buffered, run `C` | open |
| Static IR drop at the workload | 2.4% | VDD 3.34%, VSS 4.14% | VDD 1.28%, VSS 1.73% on a test database | open |
| Static IR drop at 1.25 times the peak | 3% | VDD 4.93%, VSS 5.29% (double count) | VDD 1.35%, VSS 1.74% on a test database (estimate) | open |
| DRC | no error beyond a stock block's | M9.W.5 at 11 bump pads | no M9.W.5 on the test database | open |
| clk insertion at SS | under 300 ps | latest 420.1 ps, mean 341.1 | latest 416.0 ps, mean 357.5, run `ctd` | **missed** |
| axil_clk against clk | within 30 ps | -31.5 ps at FF | +7.0 ps at SS, +4.3 ps at FF, run `ctd` | open |
| Port registers near the mean arrival | 5% of the period | pass | 58.5 ps spread, run `ctd` | **at risk** |
| Equivalence, RTL match, structure, crossings | pass | pass | not yet run on the new RTL | open |
| Routing, antenna, LVS, placement, grid, macros | pass | pass | not yet run | open |
| Scan chains, shift simulation | every chain intact | 16 chains intact | 16 chains re-stitched on leaf nets, run `C` | open |
| SLVT share of cells | at most 28% | 8.77% of logic | not yet measured | open |
| Utilization of the L | 54% at the start | 54.1%, 65.3% routed | 37.7% routing usage at global route, run `C` | open |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | met |
| Placed instances | about 50,000 | 85,229 | 98,608 after global route, run `C` | over the estimate |

"Open" means that the fix exists and was judged at an earlier stage, but no
routed run with sign-off has confirmed it.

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
| Design area placed, with scan | 19,869 um2 with macros (12,847 um2 of cells), run `C` |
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
database. It took 13 minutes (4 threads for the flow, 4 for the checks beside
it) in a clean clone with an empty HOME (commit `472aa0f`). Other targets are
listed below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow` |
| `make signoff` | Every stage from the committed files, the routed ECO (variant `eco`), the whole sign-off run, then the own checks and the views (about 4.5 hours at 8 threads) |
| `make eco` | Slew, setup and hold repair on a copy of the routed database with extracted parasitics, routed again, as variant `eco` |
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

* Setup: 130 endpoints at global route of run `C`, all from
  `u_verdict.job_head[*]` to the media ways' address and data pins and the
  verdict key gates' enables, with 105 ps of the worst miss in clock skew
  between a late register and the early SRAM clock.
* Clock trees: insertion (latest register 416 ps against 300 ps), 88 ps from
  the `clk` port to the tree's root and a balancing chain of 126 ps at the
  root of the ungated tree, and the four SRAM clock pins at up to 95.6 ps
  (estimates of runs `ctc` and `ctd`, which were not routed; run `C` carries
  the earlier tree).
* Hold at global route (-35.3 ps) and every routed figure wait for the routed
  ECO of a run with the new tree.
* IR drop and DRC of the new grid are measured only on a test database built
  from run `A`.
* Mutant 106 of the media table survives the sign-off mutants check, whose
  prover leaves it undecided. `make media-drain-proof` proves by k-induction
  that no media drain is pending in a sweep, so the mutant changes no output,
  under assumptions about the verdict unit that only the bench checks
  (`runs/idle_wrap.rst`).
* The bench's `test=wrap` (review rows E2, E3 and E4's age 16,383) runs on the
  RTL only, not on the synthesized or final netlist.
* Size: about 98,600 instances at global route against the estimate of
  50,000, section 10 of the specification.

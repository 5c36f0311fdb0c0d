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
once from a clean checkout (run `A` of `runs/README.rst`), with full scan,
both clock trees, routing on M2 to M7 and the whole sign-off run in both
modes. What it missed is listed in `signoff/pending` with its figure, and
summarized under open items below.

The targets of the specification against the measured results are given in
the table below. Flow and sign-off figures come from run `A` (routed and
signed off from a clean clone, stages at commits `44f370e` to `4e35f30`, the
sign-off run and own checks at `51f2a11`, record `runs/signoff_pass_1.rst`),
the bench figures from the same sign-off run.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100% | bench `test=workload` | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | bench `test=workload` | met |
| SIP verdict after the last beat | 14 cycles | 14 | bench `test=workload` | met |
| Bench, gate simulation, coverage, mutants | pass | pass | sign-off run | met |
| Equivalence, RTL match, structure, crossings | pass | pass | sign-off run | met |
| Setup, both modes, SS and FF | 0 ps | -205.5 ps (func, SS), 305 endpoints | sign-off run | **missed** |
| Hold, both modes, SS and FF | 0 ps | -87.3 ps (FF), 3,169 endpoints, mostly scan links | sign-off run | **missed** |
| Slew | Liberty's 320 ps | 129 pins over, worst 459 ps | sign-off run | **missed** |
| Clock pin slew | 60 ps | 80.3 ps at TT, 45 pins | sign-off run | **missed** |
| Port buffers | every port | 6 scan inputs without | sign-off run | **missed** |
| Static IR drop at the workload | 2.4% | VDD 3.34%, VSS 4.14% | sign-off run | **missed** |
| Static IR drop at 1.25 times the peak | 3% | VDD 4.93%, VSS 5.29% (maps in `runs/ir_vdd.png`, `runs/ir_vss.png`) | `make ir-map` | **missed** |
| DRC | no error beyond a stock block's | M9.W.5 at 11 bump pads | sign-off run | **missed** |
| Routing, antenna, LVS, placement, grid, macros | pass | pass, M2 to M7, 0 antenna violations | sign-off run | met |
| clk insertion at SS | under 300 ps | latest 420.1 ps, mean 341.1 ps | `make clock-arrival` | **missed** |
| axil_clk against clk | within 30 ps | -12.2 ps at SS, -31.5 ps at FF | `make clock-arrival` | **missed at FF** |
| Port registers near the mean arrival | 5% of the period | pass | sign-off run (`clocks`) | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact | `make scan-sim` | met |
| No control output unknown after reset | none | none | `make xprop-sim` | met |
| SLVT share of cells | at most 28% | 8.77% of logic | `make slvt-share` | met |
| Utilization of the L | 54% at the start | 54.1% at the floorplan, 65.3% routed | floorplan check | met |
| Pins, notch, layers | as planned | pass | `make check-final` | met |
| Power at the workload | | 93.7 mW (SRAM figures estimates) | sign-off run | recorded |
| Placed instances | about 50,000 | 85,229 at D = 8 | run `A` | over the estimate |

The sign-off verdict of run `A` was SIGNOFF FAIL, because the checks that
passed still had pending rows from before the run. Run again on the same
database with those rows removed (commit `68410f9`), it gave:

    SIGNOFF OPEN vfv (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and its figures matched `runs/signoff.csv` (the record check passed).
The clock tree, IR and slew figures rest on the typical-only fakeram views
and the specification's SRAM power estimates.

## RTL freeze

RTL freeze is declared with this pass. The frozen RTL is that of commit
`81f8be2`, unchanged since. Later RTL changes need a reason from a report, a
review or a failing test. The outline that the frozen RTL gives is listed
below, with its bump map.

| Figure | Value |
|---|---|
| Bounding box | 256 x 160 um (40,960 um2) |
| Notch (the MAC's) | from (166.4, 88) to the northeast corner |
| L area | 34,509 um2 (33,585 um2 inside the core margin) |
| Design area at the floorplan, without scan | 18,182 um2, 54.1% of the L core |
| Design area placed, with scan | 19,862 um2, 59.1% of the L core (run `A`) |
| Bumps | 13 on M9, 20 um pads on a 50 um checkerboard |

The bump map that `scripts/bump_map.tcl` writes for this outline is given
below (centres in um from the die origin).

| Bump | Net | x | y | Bump | Net | x | y |
|---|---|---|---|---|---|---|---|
| VDD_0_0 | VDD | 25 | 15 | VSS_0_1 | VSS | 25 | 65 |
| VDD_0_2 | VDD | 25 | 115 | VSS_1_0 | VSS | 75 | 15 |
| VDD_1_1 | VDD | 75 | 65 | VSS_1_2 | VSS | 75 | 115 |
| VDD_2_0 | VDD | 125 | 15 | VSS_2_1 | VSS | 125 | 65 |
| VDD_2_2 | VDD | 125 | 115 | VSS_3_0 | VSS | 175 | 15 |
| VDD_3_1 | VDD | 175 | 65 | VSS_4_1 | VSS | 225 | 65 |
| VDD_4_0 | VDD | 225 | 15 | | | | |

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
(with the table comparison bench) beside the flow from synthesis through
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
| `make table-compare` | Bench runs with every table compared with the reference model (also an extra bench of the sign-off run) |
| `make cases` | Every own check on its bad input, each of which must fail |
| `make views`, `integrator-check` | Hand-off views into `build/views`, and the integrator's consistency check of them (integration notes) |
| `make picture`, `layout-picture` | Placement picture `runs/placed.png`, layout picture `runs/routed.png` from the final database |

`build/` is created by the flow. A link to a folder outside the checkout works
as well.

## Open items

* Timing: setup misses by 205.5 ps on the dialog table's decision path, and
  hold by 87.3 ps, mostly on scan links between clock gates' leaves. The
  routed database has had no repair since the tree stage, because repair at
  global route was too slow at this size. `make eco` (repair on the routed
  database) is written but has not run. The next steps are in
  `runs/signoff_pass_1.rst`, section 5.
* Slew after routing (129 pins) and clock pin slew at TT (45 pins), and six
  scan inputs without a port buffer.
* IR drop: the north edge lies above the last bump row, and VSS reaches
  4.14% against 2.4%. The bump pads break M9's 2 um width rule. Both need a
  change to the grid and the bump pads.
* Clock insertion is 420 ps at the latest register against under 300 ps,
  and `axil_clk` is 31.5 ps early at FF against 30 ps.
* Clock-path slew is not limited by the SDC, so the project has no own
  clock slew script; the sign-off command's `clocks` check holds it to 60 ps.
* Mutants: five survivors, all in the media table's count and window logic;
  packet counts reach no port or register, so some can never be caught by a
  bench.
* Size: about 85,000 placed instances against the estimate of 50,000,
  section 10 of the specification.

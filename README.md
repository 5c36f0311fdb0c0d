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

![Placement of the L-shaped outline](runs/placed.png)

The picture shows the placed design (run `base` of `runs/README.rst`, drawn by `make picture`): cell
density in blue, the dialog and rate macros along the north edge, the media
macros along the south edge, the MAC's notch in grey, ingress pins on the west
edge in green and egress pins on the east edge below the notch in orange.

## Status

The design is **not signed off**. Every stage from synthesis to GDS has run
once from a clean checkout (run `A` of `runs/README.rst`), with full scan,
both clock trees, routing on M2 to M7 and the whole sign-off run in both
modes. What it missed is listed in `signoff/pending` with its figure, and
summarized under open items below.

«STATUS_TABLE»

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

It runs `signoff run signoff/vfv.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through detailed placement with the floorplan and scan
check (`scripts/check_floorplan.tcl`, which must fail on two bad inputs: a pin
on the notch and a cut scan link), and `signoff run --early` on the placed
database. It takes about 20 minutes at 8 threads. Other targets are listed
below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow` |
| `make signoff` | Every stage from the committed files, the whole sign-off run, then the own checks (about 4 hours at 8 threads) |
| `make check-final`, `scan-sim`, `xprop-sim`, `slvt-share`, `clock-arrival`, `ir-map` | Own checks on the final database or netlist |
| `make cases` | Every own check on its bad input, each of which must fail |
| `make views` | Hand-off views into `build/views` (integration notes) |
| `make eco` | Hold repair on a copy of the routed database, as variant `eco` |
| `make picture` | Placement picture `runs/placed.png` from the placed database |

`build/` is created by the flow. A link to a folder outside the checkout works
as well.

## Open items

* Mutants: 26 of 30 caught, the bar. The four survivors are in the media
  table's count and window logic; packet counts reach no port or register, so
  two of them can never be caught by a bench, and two more were not reached.
* Clock tree: the tree reaches 370 to 420 ps of insertion at SS, against
  under 300 ps, and `axil_clk` runs about 160 ps ahead of the gated `clk`
  leaves, so paths between the clocks miss hold; setup after repair misses by
  about 41 ps at the `m_axis_tready` clock-gate enable
  (`runs/clock_tree.rst`, `runs/clock_tree_2.rst`). The tree needs the clock
  gates on a trunk of their own and a matched `axil_clk` before routing.
* Scan insertion (and with it the chain checks of the floorplan script), the
  scan shift simulation, the four-state reset simulation, the SLVT, skew and
  IR scripts on the final layout, and the hand-off views are not built yet.
* Size: the design places as about 84,000 instances against the estimate of
  50,000. The egress buffer (20 beats of 404 bits) and the media valid bits
  with their queries are the largest parts, section 10 of the specification.

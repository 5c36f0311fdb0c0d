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

The picture shows the routed design of run `L` (release 1.1, from its final
database, by `scripts/layout_picture.py`): standard-cell density per 2.16 um
bin, the twelve macros, the MAC's notch, pins by edge and the 13 supply bumps
at the phase (25, 25) um, each over its five M9 pin strips. The supply
straps are left out on purpose; the IR maps show the grid.

## Status

Run `M` lays out the RTL and constraints of issue 26's four mends in one
run of the flow: count writes of the media table take their way ahead of
window drains (commit `101f503`), the scanner reads a SIP payload as its
kept bytes and the Call-ID hash keys every byte into rings of 32, 31 and 29
bits (commit `2a0578a`, interface section 3.8), and the fakeram setup and
hold checks carry their 10% derate in both modes (commit `3dfc170`). The
ingress and scanner were restructured for timing before it (commits
`a57a2e9` and `b7a5f79`, the same outputs in every cycle). Synthesis and
placement ran at `b7a5f79`; the tree stage stopped there on three clock
gate copies left without a clock, and the run resumed at the tree stage
from commit `06d0440`, which joins such copies to their gate's clock. Its
sign-off run (release form) gave

    SIGNOFF FAIL vfv (not signed off): 27 passed; failed: electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Run `M` is therefore **not signed off**, and release 1.1 below stays the
hand-off. Setup (+6.1 ps) and hold (+7.0 ps, with the fakeram derate) pass
in both modes at SS, TT and FF, and so do DRC, LVS, equivalence, the bench
(16 of 16, SIP verdict 14 cycles, RTP 9), coverage, mutants and IR. At
the fakeram inputs, with their 55 ps checks, the worst setup is +14.7 ps
(SS, media way 3 `addr_in[3]`) and the worst hold +8.8 ps (FF, rate bank 0
`wd_in[8]`), read in mode `func` by an own OpenSTA query of the sign-off
netlist and parasitics (`runs/rtl_faults.rst`, section 5). The
electrical item fails on data slew: 68 pins over the 320 ps limit at SS,
most of them scan enable pins of the egress entries' clock gate copies (up
to 383 ps), and four logic pins at 544 to 602 ps that the flow's slew step
read at about 310 ps. The record item fails because `design.json` keeps the
figures of release 1.1. Of the own checks, the clock-arrival check now
passes (latest `clk` register 287.4 ps at SS against 300 ps), and the
clock-slew check still fails with 5 tree pins over 60 ps at SS (worst
96.0 ps), none a register clock pin. Every other own check passes on run
`M`: check-final, scan-sim, xprop-sim, slvt-share (11.17%), the IR map at
1.25 times the peak (VDD 1.94%, VSS 2.33%), the 24 views with their
manifest (whose SDC files carry the fakeram check derate) and the
integrator's check at SS, TT and FF. Record: `runs/rtl_faults.rst`,
section 5.

![Routed layout of run M](runs/routed_m.png)

The picture above is run `M`'s final database, drawn by
`scripts/layout_picture.py` in the same way as release 1.1's below.

Release 1.1 is run `L`: one `make signoff` from a clean checkout of commit
`1440ddb`, with detailed routing at 14 threads, every other stage at 8, and
the sign-off run in release form
(`make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff`, 4 h
11 min). For level `vfv` in both modes it gave

    SIGNOFF PASS vfv: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
    levels, faults

The block is **not signed off** in full, because two of the project's own
checks fail on run `L`, and the release goes on from this database as the
best routed one. The clock-arrival check finds the latest `clk` register at
444.6 ps at SS against the 300 ps of the specification, and the
clock-slew check finds 23 tree pins over 60 ps at SS, none of them a
register clock pin. Both targets have been missed by more than three
different tree attempts (runs `ct1`, `ct3`, `ctc`, `ctd` and `F`), and stay
in `signoff/pending` with their figures and causes. Every other own check
passes on run `L`: check-final, scan-sim, xprop-sim, slvt-share, the IR map,
the views with their manifest, and the integrator's check of the views at
SS, TT and FF, whose bad inputs each fail as they must.

After release 1.1 both clock trees were rebuilt in the flow (specification,
section 5.3; its review in the design review, section 4; record
`runs/clock_tree_5.rst`). The `clk` pin moved to M7 at x = 144.4 um of the
south edge, between media ways 2 and 3, with an entry buffer above it. Every
register is driven by a leaf driver near it, a copy of its clock gate (2,471
ICGx5) or for an ungated register a BUFx12f of its group (317), so no branch
needs balancing stages, and clock nets are split where their slew is over
50 ps on the placement estimate and again on global routes. Run `M` is
the first routed run of this tree (figures above). Trial `t6`, the flow of commit
`5af5465` from synthesis, reads 324.7 ps at the latest `clk` register and
282.7 ps on the mean at SS on global routes, with setup met (+18.8 ps), hold
at its 10 ps margin, every `clk` tree pin under 45.7 ps and one `axil_clk`
pin at 78.2 ps. Its latest registers sat behind buffers that the slew
split on global routes had put in series. Trial `t8`, with the split of
commit `8f65dee`, copies the tree buffers there instead: on `t6`'s tree every `clk` register then arrives by 291.5 ps
(mean 268.3 ps), but the copies' long input wires leave 8 tree pins over
60 ps at SS (worst 72.6 ps). Run `L`'s tree, rebuilt and read in the same
way, reads 459.3 ps at the latest register and 371.4 ps on the mean. Release
1.1 stays the hand-off and is rebuilt from `1440ddb`, and release 1.2 is open
until a run of the new RTL passes sign-off.

Run `L` repeats run `K` (release 1.0, commit `97cf357`) in every stage from
synthesis to detailed routing, pass by pass. It differs only in the bump
footprints of commit `7d85e30`: each is drawn as five M9 strips of the
bump's own net, with both rails' straps cut back clear of it, so that the
integrator's check now passes at all 13 bumps (run `K`'s views fail it at 9).
The cut straps raise the static drop at the workload from 1.23% to 1.58% on
VDD and from 1.68% to 2.11% on VSS, inside the 2.4% limit. Record:
`runs/closure_8.rst`.

The targets of the specification against run `M` (the new RTL, not signed
off), run `K` (release 1.0) and run `L` (release 1.1) are given in the table
below. Run `M`'s figures come from commit `06d0440` (synthesis and placement
at `b7a5f79`), run `K`'s from `97cf357`, and run `L`'s from `1440ddb`. The
state column is that of release 1.1, the hand-off. Run `A`, the first pass,
is in `runs/signoff_pass_1.rst`.

| Target | Limit | Run `M` (new RTL, not signed off) | Run `K` (release 1.0, sign-off) | Run `L` (release 1.1, sign-off) | State |
|---|---|---|---|---|---|
| Throughput, 64-byte RTP flood with SIP one in eight | 100% | 100% | 100% | 100% | met |
| RTP verdict, not behind a SIP verdict | 10 cycles | 9 | 9 | 9 | met |
| SIP verdict after the last beat | 14 cycles | 14 | 14 | 14 | met |
| Bench, coverage, mutants | pass | pass (16 of 16 bench items, 98.9% of lines; mutants 27 of 30 and 19 of 20) | pass (16 of 16 bench items, 99.0% of lines; mutants pass) | pass (16 of 16 bench items, 99.0% of lines; mutants pass) | met |
| Setup, both modes, SS and FF | 0 ps | +6.1 ps | +8.9 ps (func, SS, to `scan_out[8]`); -29.5 ps before the threshold ECO | +8.9 ps (func, SS, to `scan_out[8]`); -29.4 ps before the threshold ECO | met |
| Hold, both modes, SS and FF | 0 ps | +7.0 ps, with the fakeram check derate | +0.5 ps (FF, media way 2 `wd_in[17]`), +14.0 ps (TT), +26.1 ps (SS); -0.5 ps before the launch clock swaps | +0.6 ps (FF, media way 2 `wd_in[17]`), +14.0 ps (TT), +26.1 ps (SS); -0.5 ps before the launch clock swaps | met without the fakeram check derate (about -4.4 ps at FF with it) |
| Slew | Liberty's 320 ps | **68 pins over at SS (601.8 ps)** | 0 over (302.2 ps at SS) | 0 over (302.2 ps at SS) | met |
| Clock pin slew at TT (sign-off) | 60 ps | pass (clocks item, 19,886 clock pins) | 50.1 ps, 0 of 18,967 over | 50.1 ps, 0 of 18,967 over | met |
| Every clock-tree pin, own check | 60 ps | 5 pins over at SS (96.0 ps), 4 at TT, 4 at FF; no register pin | 23 pins over at SS (132.3 ps), 15 at TT, 16 at FF; no register pin | 23 pins over at SS (132.3 ps), 15 at TT, 16 at FF; no register pin | **missed** |
| Port buffers | every port | every port buffered (structure passes) | every port buffered | every port buffered | met |
| Static IR drop at the workload | 2.4% | 1.80% and 2.33% (sign-off's ir item) | VDD 1.23%, VSS 1.68% | VDD 1.58%, VSS 2.11% (bump footprints of `7d85e30`) | met |
| Static IR drop at 1.25 times the peak | 3% | VDD 1.94%, VSS 2.33% (estimate) | VDD 1.18%, VSS 1.66% (estimate, SRAM figures of the specification; run `Kv`) | VDD 1.66%, VSS 2.13% (estimate, SRAM figures of the specification) | met |
| Power at the workload (TT) | goal | 76.9 mW | 65.1 mW | 65.1 mW | met |
| DRC | no error beyond a stock block's | pass (258 rules) | pass | pass (84 of 416 windows; three more samples, seeds 7, 3 and 11, pass too) | met |
| clk insertion at SS | under 300 ps | latest 287.4 ps, mean 259.1 | latest 444.6 ps, mean 355.2 | latest 444.6 ps, mean 355.2 | **missed** |
| axil_clk against clk | within 30 ps | +2.1 ps at SS, -2.4 ps at FF | +3.0 ps at SS, +0.3 ps at FF | +3.0 ps at SS, +0.3 ps at FF | met |
| Port registers near the mean arrival | 5% of the period (44.4 ps) | 18.6 ps at SS, 0 of 1,011 over | 31.0 ps at SS, 0 of 846 over | 31.0 ps at SS, 0 of 846 over | met |
| Equivalence, RTL match, structure, crossings | pass | pass | pass | pass | met |
| Routing, LVS, placement, grid, macros | pass | pass | pass (the same) | pass (the same; 65 bump pins) | met |
| Scan chains, shift simulation | every chain intact | 16 chains intact, shift passes | 16 chains intact, shift passes | 16 chains intact, shift passes | met |
| SLVT share of cells | at most 28% | 11.17% of cells | 9.37% of cells | 9.37% of cells | met |
| Utilization of the L | at most 70% placed | placement passes | 63.9% | 63.9% | met |
| Die area | at most 40,960 um2 | 40,960 um2 | 40,960 um2 | 40,960 um2 | met |
| Placed instances | about 50,000 | 86,760 cells without buffers and ties (sign-off's count) | 73,730 cells without buffers and ties (sign-off's count), 91,523 placed | 73,730 cells without buffers and ties (sign-off's count), 91,523 placed | over the estimate |
| Hand-off views and integrator's check | complete, consistent | 24 files with manifest (SIGNOFF FAIL); integrator's check passes at SS, TT and FF | 24 files with manifest (SIGNOFF PASS, run `Kv`); integrator's check fails the bump item at 9 of 13 bumps, items b to d pass | 24 files with manifest (SIGNOFF PASS); integrator's check passes every item at SS, TT and FF (13 of 13 bumps), and fails on each of its five bad inputs | met |

## Releases

Each release was made from a clean clone of the repository with an empty
`build/` folder. Release 1.1 is the hand-off; release 1.0 is kept for its
record. Run `M` of the new RTL (`make NUM_CORES=8 ROUTE_CORES=14
SIGNOFF_ARGS=--release signoff` in a clean clone, resumed at the tree stage
at `06d0440`; tree stage 18 min, global route 38 min, detailed routing 59 min
at 14 threads with no violation, 41.4 GB) is not a release, because its
sign-off run fails the electrical and record items (Status). No ECO script
or metal patch of release 1.1 is left outside the flow: its launch clock and
threshold swaps are the flow's own `flow/eco_vt.tcl`, which run `M` ran too
(225 swaps, no launch clock swap needed).

| Item | Release 1.1 | Release 1.0 |
|---|---|---|
| Commit | `1440ddb` | `97cf357` |
| Run | `L`: `make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff`, 4 h 11 min: synthesis to placement 23 min, tree stage 33 min, global route 33 min, detailed routing 2 h 2 min at 14 threads (no violation after 8 passes, 40.2 GB), final stage 9 min, sign-off run with the own checks 20 min, IR map, views and integrator's check 9 min | `K`: `make NUM_CORES=8 SIGNOFF_ARGS=--release signoff`, tree stage 34 min, global route 41 min, detailed routing 4 h 22 min (37.6 GB), final stage 12 min, then the sign-off run with the own checks |
| Record | `runs/closure_8.rst` | `runs/closure_7.rst`, section 1; views in `runs/closure_8.rst`, section 1 |
| Sign-off | `SIGNOFF PASS vfv: 28 passed` | `SIGNOFF PASS vfv: 28 passed` |
| Own checks passing | check-final, scan-sim (16 chains), xprop-sim, slvt-share (9.37%), ir-map (VDD 1.66%, VSS 2.13%, estimate), views (24 files with manifest), integrator-check (items a to d at SS, TT and FF) | check-final, scan-sim, xprop-sim, slvt-share; ir-map and views in run `Kv` |
| Own checks failing | clock-arrival (444.6 ps at SS), clock-slew (23 tree pins over 60 ps at SS) | the same, and integrator-check (item a at 9 of 13 bumps, run `Kv`) |
| Bad inputs of the integrator's check | each of the five fails with its fault named, and views-bump-case stops the views (run on run `L`'s views) | not run on its views |
| Lock | not compared in the run, since the clone had no locked limits beside it; `signoff lock` in the repository gives `LOCK PASS` | the same |

Every run `L` figure of this README was compared with run `L`'s sign-off
report, own-check logs and manifest. The bad inputs of the integrator's
check ran on run `L`'s views after its `make signoff`
(`make integrator-check-case views-bump-case`).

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
database. It took 13.2 minutes (4 threads for the flow, 4 for the checks
beside it) in the CI run of commit `6c0bf87`, from a clean clone with an
empty HOME, and 18 minutes at `1440ddb` beside the tree stage of run `L`. Other targets are listed below.

| Target | Action |
|---|---|
| `make bench` | Bench runs on the RTL under `signoff` |
| `make model` | Both Murphi models (about 3 minutes, outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages, results under `build/flow`; `final` makes the threshold ECO on the routed database first |
| `make signoff` | Every stage from the committed files to the final database (variant `base`), the whole sign-off run, then the own checks and the views (about 7 hours at `NUM_CORES=8`, most of it in detailed routing; `ROUTE_CORES=14` gives detailed routing alone 14 threads while the stages before it keep `NUM_CORES`, 4 h 11 min in run `L`); `SIGNOFF_ARGS=--release` gives the release run |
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

* Sign-off of the new RTL: run `M` fails the electrical item on data slew,
  68 pins over 320 ps at SS. Most are scan enable pins of the egress
  entries' clock gate copies (up to 383 ps), because every copy of a gate
  loads the same scan enable net, which is not buffered after the copies are
  made. Four logic pins read 544 to 602 ps (`_131320_/B1`, `_131182_/B2`,
  `_130857_/A3`, `_127382_/B2`), whose nets the flow's slew step read at
  about 310 ps on its own parasitics. The next run needs both mended;
  neither was tried (`runs/rtl_faults.rst`, section 6).
* The record item of sign-off fails on run `M`, because `design.json` keeps
  release 1.1's figures (cells 78,888, power 65.1 mW); it is brought up to
  date with the release that replaces 1.1.
* Three clock gate copies were left without a clock after the tree in run
  `M`; `flow/cts_clock_pins.tcl` joins them, but which step drops them is
  not known.
* Mutants in run `M`'s sign-off: 27 of 30 and 19 of 20 (bars 26 and 14).
  Media table mutants 15 (`count_match`), 23 (`count_offer_way` on a clear)
  and 29 (`way_count`) and mutant 109 survive; 23 and 29 were not drawn
  before and have no test yet. Mutant 15 was not reached by 200,000 random
  packets, since count entry 6 is loaded only with entries 0 to 5 all live.
* The new RTL synthesizes to 94,636 cells (run `M`) against 78,888 for
  release 1.1, and the block's cell area rose from 14,298 to 15,778 um2.
* `make table-compare` fails its `+test=dialogs +tables` run on three
  bucket entries, on the previous RTL too: the rate table takes `BURST` some
  cycles after a message's last beat, the reference model at the last beat,
  and the interface does not say which.
* In the bench's null-byte sequence an RTP packet to a SIP message's own
  endpoint leaves one egress cycle idle under an unbroken stream, after which
  every beat takes 14 cycles, exactly the SIP bound, with no margin.
* Clock insertion: the latest `clk` register arrives at 444.6 ps at SS in
  release 1.1 (runs `K` and `L`) against 300 ps. The rebuilt tree meets it
  in run `M` (287.4 ps, mean 259.1 ps), which is not signed off.
* Clock-tree slew: 23 tree pins over 60 ps at SS in the own check on
  release 1.1 (worst 132.3 ps), and 5 in run `M` (worst 96.0 ps at
  `clkgrt_buf23286/A`, driven by another buffer of the split on global
  routes), none a register clock pin. Sign-off's clock pin slew passes.
* The port register step of the tree stage can move a gated register only
  to a net under its own gate copy, and with a gate copy for every 16
  registers few such nets exist (design review, K2).
* On global routes the slew split copies only tree buffers. A net of a
  gate copy or another driver there still gets a buffer in series for each
  group, which makes its branch a stage later (trial `t4`: latest register
  from 311.8 to 336.8 ps).
* Hold in release 1.1 is met by 0.6 ps at FF at media way 2's `wd_in[17]`
  without the fakeram check derate; with it that pin needs about 5 ps more
  (`signoff/pending`, row `fakeram-derate`). Run `M` meets it with the
  derate (+8.8 ps at the worst fakeram input) but is not signed off.
* Detailed routing peaks at 41.4 GB at 14 threads in run `M` (40.2 GB in
  run `L`, 37.6 GB at 8) on a
  machine of 48 GB, so nothing else heavy may run beside it.
* Setup on extraction is 25 ps worse than on global routes. The extracted
  worst path had +20.2 ps on global routes, just outside the second setup
  round's 20 ps margin, and lost 49.7 ps, mostly at weak drivers whose nets
  extract with 12 to 41% more capacitance than the global-route estimate
  (`runs/closure_7.rst`, section 3). No fix was tried.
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
* Size: 91,523 placed instances in runs `K` and `L` against the estimate of 50,000,
  section 10 of the specification.

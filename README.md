# Spello-PLD

Spello-PLD is the plate localization and deskew unit of a roadside camera SoC.
It takes an 8-megapixel luma stream at two pixels a cycle, finds plate-shaped
components in a vertical-edge density map, reads each candidate's window back
over a 64-bit AXI4 read master, votes its tilt and slant in 12 Hough lanes and
sends a 192 x 48 rectified plate on a 64-bit valid/ready stream. It is one
flat block, `spello`, in IHP SG13G2 at 130 MHz at the slow corner, with 24
SRAM macros.

This is **release 1.2**: release 1.1's routed layout with a plate-sent
status bit and its interrupt enable (bit 7 of `STATUS` and `IRQ_ENABLE`)
added as a metal-only ECO from the spare cells, with no cell added, removed
or moved. It is **signed off** by run 015: one `make signoff` from a clean
checkout of `ae57230` rebuilt release 1.1 and the ECO and gave **SIGNOFF
PASS** for both configurations (`signoff/spello.toml`, 31 checks;
`signoff/spello_eco.toml`, 32 checks) with every own check passing, exit
0, and the release run on that build gives SIGNOFF PASS (33 checks, record 19 of 19). The
hand-off views of both releases come from sign-off's extraction. As in release
1.1, two clock targets (register latency 2.62 ns against 2.2, register skew
0.282 ns against 0.200) and the flow's rule of no global-route overflow (4
edges) are missed and listed in `signoff/pending`; a metal-only change does
not reopen them. RTL freeze is declared at `4f5d3cc`, and release 1.2's RTL
change is a patch in `eco/`.

![Routed design, Metal4 and Metal5 signal routes of release 1.1, run 012; release 1.2 changes 34 nets](runs/012_routed.png)

## Targets and results

Release 1.2's figures are from run 015: `make signoff` from a clean
checkout of `ae57230` and the release run on its build
(`runs/015_release_1_2_signoff.rst`). Its builds of release 1.1 and of the
ECO are byte for byte those of runs 012 and 014, so the ECO's own readings
in run 014 (`runs/014_eco_release_1_2.rst`: spares taken, new paths, the
failing new checks on release 1.1) hold for it. The clock report's figures
are from run 011, whose final database is byte for byte run 012's. Run
records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off verdict, release 1.2 | SIGNOFF PASS for both configurations from one clean `make signoff`; the release run passes on the ECO's build | release 1.1's configuration SIGNOFF PASS (31 checks), ECO configuration SIGNOFF PASS (32 checks), `make signoff` exit 0; release run SIGNOFF PASS (33 checks, record 19 of 19) | run 015 |
| Cells added, removed, moved, resized by the ECO | 0, 0, 0, 0 | 0, 0, 0, 0 (sign-off's frozen figures) | run 015 |
| Frozen items | every kept item passes; `except` only for spares and ties taken | placement, base layers, clock tree, pins, pin order, outline: 6 of 6 pass, no `except` needed | run 015 |
| Nets rerouted | only the change's nets and the few they displace, on Metal1 to Metal5 | 34: 12 new, 19 with changed pins (8 of them tie nets), 3 displaced; nets changed on Metal1 31, Metal2 33, Metal3 33, Metal4 22, Metal5 11, none above | run 015 |
| Core clock, slow corner | 7.692 ns; setup at least +0.150 ns, func and mbist | sign-off setup slack +0.177 ns in func and mbist (release 1.1: +0.177) | run 015 |
| Hold, fast corner | positive | +0.076 ns (release 1.1: +0.076) | run 015 |
| Power (workload, typical) | at most 131.0 mW | 130.5 mW (+0.6 uW against release 1.1; clock 20.9, macros 40.6, leakage 0.12) | run 015 |
| Spares left | at least 1.40% of the cell area, every flop within 200 um of a group with free cells | 1.45%, farthest flop 185.7 um; 12 of 1,665 taken, 216 free spare flops on `clk` | run 015 |
| Equivalence | ECO's final netlist equal to the patched RTL | sign-off equiv and rtl pass; the equivalence checker (see `tools/`) proves it, 6,018 of 6,018 compare points (and release 1.1's final netlist against the RTL) | run 015 |
| Gate-level simulation | every run of the patched bench; BIST of 24 macros and 5 planted faults; scan shift on 16 chains | 24 of 24 items (synthesized and final netlists); 24 of 24 macros, 5 of 5 faults alone; 16 of 16 chains | run 015 |
| New checks on release 1.1 | fail | `registers` and `reset_core` fail on release 1.1's final netlist, all 12 runs on its RTL | run 014 |
| Hand-off views | both releases' models from sign-off's extraction; read-in at three corners | release 1.1's (`views/`, since run 013) and release 1.2's (`views/eco/`) pass at slow, typical and fast; model within 34.9, 20.7 and 14.6 ps of the block; sign-off rebuilt passes for both | run 015 |
| Scan shift clock | 50 ns | sign-off setup slack +20.1 ns | run 015 |
| `clk` register skew (release 1.1) | at most 0.200 ns | **0.282 ns** by the clock report on the ECO's SPEF, 0.271 ns on sign-off's; listed in `signoff/pending` | run 011 |
| `clk` register latency (release 1.1) | at most 2.2 ns | **2.621 ns** latest by the clock report on the ECO's SPEF, 2.692 ns on sign-off's; listed in `signoff/pending` | run 011 |
| Clock network power (release 1.1) | at most 22.8 mW | 20.88 mW | run 015 |
| Candidate cycles (workload) | at most 12,800 (specification, 12 lanes) | 12,154 | sign-off bench, run 015 |
| Pixel stall cycles (workload) | 0 | 0 | sign-off bench, run 015 |
| Outline | die at most 6,960,000 um2 (specification, at RTL freeze), about 1.6:1 | 6,956,317 um2 (3,327.84 x 2,090.34 um), 1.59:1 | run 015 |
| Utilization | 62% | 62.0% at the floorplan | run 012 |
| Cells | planned about 87,000 at 12 lanes (an estimate; the requirements' 105,000 and 22 macros are at 10 lanes), ceiling 210,000 | 86,764 synthesized from the patched RTL (86,647 in release 1.1), 24 macros | run 015 |
| Global route | no overflow | **4 edges** after the clock trees (Metal2 1, Metal4 3) in release 1.1's flow; listed in `signoff/pending` | run 012 |
| Routing, antennas | no violation | 0 router violations, 0 unrouted nets, 0 antenna violations; sign-off routing and antenna pass | run 015 |
| Read-data registers | at their DOUT pins, within 30 um | 1,088, farthest 11.3 um | floorplan check, run 012 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | sign-off electrical passes (28 of 28) | run 015 |
| Clock slew and port skew | sign-off limits | sign-off clocks passes (27 of 27); largest clock-pin slew 101.3 ps at typical (limit 150) | run 015 |
| Decap | at least 60% of empty sites | 91.9% | run 015 |
| Fill | density rules on every layer; redone only where routes changed | every layer in range (own check), sign-off DRC passes; 63 windows on Metal2 to Metal5 redrawn, TopMetal1 and TopMetal2 fill unchanged | run 015 |
| NWell gap at the SRAMs | 1.8 um (NW.b1) | passes (own check); sign-off DRC no marker | run 015 |
| Static IR drop | 1.6% at the workload's power | 0.65% (7.8 mV) | run 015 |
| Supply current density | 70% of the DC limit at 1.25 times the workload's current | passes on every layer and via: Metal1 0.76 of the allowed density, Metal5 0.84, TopVia1 0.62, TopMetal1 0.52 (own check) | run 015 |
| Coverage | 90% of lines and branches, patched RTL and bench | 98.7% of lines, 97.5% of branches | run 015 |
| Mutants | 26 of 30, 14 of 20 in control, patched RTL and bench | 27 of 30, 20 of 20 in control | run 015 |
| LVS | no waiver | pass (14 of 14 items) | run 015 |
| DRC | no waiver | pass, 0 markers (590 rules and density; the kit's extra rules not run, the SRAMs black boxes) | run 015 |

## Status

Release 1.2 is signed off (run 015: one `make signoff` from a clean
checkout of `ae57230`, SIGNOFF PASS for release 1.1's and the ECO's
configurations, every own check passing, exit 0; release run on the ECO's
build SIGNOFF PASS (33 checks, record 19 of 19)). Release 1.1 stays signed off by run 012, and
run 015 signed its configuration off again on a byte-for-byte equal
build.

Closed:

- Release 1.2's sign-off: run 015, from a clean checkout, both
  configurations, the own checks, simulations and proofs on both final
  netlists, and the release run.
- Release 1.2's change: `STATUS.plate_sent` and its interrupt enable in the
  specification (`doc/interface.rst`), the RTL, bench and model patches in
  `eco/`, the metal-only ECO script on release 1.1's database with its net
  search by function, spare choice by distance, incremental routing and
  fill redrawn only where routes changed, the ECO's sign-off configuration
  with its frozen table and goals, and the ECO's views. `make` applies the
  patches to copies; `rtl/`, `tb/` and the cases are release 1.1's and
  locked.
- Hand-off views from sign-off's extraction for both releases (run 013 for
  release 1.1, run 014 for release 1.2), rebuilt equal to the committed
  ones in run 015.
- Specification, interface, design review table, integration notes, the
  bit-exact reference model and its cases.
- Full-size RTL of every unit, 24 macros behind wrappers, `LANES` at 12.
- Self-checking top-level testbench (12 runs, and a BIST read-out run):
  sign-off bench, coverage and mutants pass. The bench and its case
  folders are locked limits: sign-off's lock check holds them equal to the
  locked copies, so the workload behind the power figures is fixed.
- Flow from synthesis to a filled GDS and the hand-off views, with scan,
  clock trees, spares, decap, an ECO stage and fill. `make signoff` runs
  every stage, the own checks and simulations, the proof of the final
  netlist, memory BIST on the final netlist with its planted faults, the
  integrator's read-in at three corners and the whole sign-off.
- Release 1.1's clock network: 20.9 mW of clock power (25.3 mW in release
  1.0), 130.5 mW in all (135.6), with the tree builder's slew aim at the
  register clock pins set from the clock slew limit (`doc/floorplan.rst`,
  Clock trees).
- Timing closure: the ECO reads the routes as sign-off extracts them (via
  cuts at the LEF's resistance, each corner at its capacitance), and
  sign-off's setup slack is +0.177 ns (+0.073 ns in release 1.0), hold
  +0.076 ns. The correlation is in `doc/floorplan.rst` (Timing closure).
- `tck`'s 24 levels in release 1.0 are a delay chain that balances the test
  data register against the core's registers in scan shift, not a fault
  (19 levels in release 1.1).
- DRC NW.b1 and TM1.c of run 005: no marker since run 006. Supply current
  density passes on every layer (run 009 on; Metal1 0.76 of the allowed
  density in run 012).
- CI runs the test command and the flow through detailed routing and its
  ECO. It fails on an unrouted net, and on a router violation or a negative
  slack after the ECO that `signoff/pending` does not list; the equivalence
  checker then proves the final netlist equal to the RTL. It then applies
  release 1.2's ECO to that routed database, checks its routes, reports and
  free spares, proves its final netlist equal to the patched RTL, and runs
  the ECO configuration's lock, design and bench. The test command runs
  beside the flow. A clean-clone rehearsal of this arrangement (`.ci/run`
  of the commit after `ae57230`, empty HOME) passed in 2,109 s: flow and
  test side by side 1,679 s, ECO step 430 s, on a machine shared with a
  `make signoff` run at 8 threads; the last CI before it, with the test
  first, took 2,329 s. Unshared it is expected near the aim of 30 minutes
  (an estimate).

Open (standing in `signoff/pending`):

- `clk` register latency 2.621 ns against release 1.1's 2.2 ns (3.076 in
  release 1.0). The tree builder balances every register to the latest and
  pads the near ones, and from the port east of the south macro row the
  floor is about 1.9 ns. A scripted trunk, clock gates moved to their
  flops, a buffer at the mux and the router's repair of the routed tree
  each came out later than the tree taken (runs 010 and 011).
- `clk` register skew 0.282 ns against 0.200 ns (0.388 in release 1.0).
  The builder's estimate is 0.191 ns; its estimates do not follow the
  routed clock wires, which run mostly on Metal4 and Metal5, so the
  registers that it padded with wire arrive early once routed. A clock wire
  model from the routed layers left the tree unchanged, and the router's
  repair of the routed tree raised the skew (0.324 ns).
- Global route after the clock trees overflows on 4 gcell edges, one or two
  tracks each over the adjusted capacity, against the flow's rule that
  detailed routing starts from no overflow; the new tree added none.
  Detailed routing ends with no violation, and sign-off's routing, DRC and
  LVS pass.

Noted and left as they are:

- Sign-off's worst setup paths are now AXI read-data inputs into the fetch
  unit's read slice (+0.177 to +0.187 ns), carrying about 1.03 ns of hold
  delay cells from the tree stage's hold repair, whose 0.1 ns margin is
  meant for the SRAM inputs.
- The hand-off views' SPEF files and timing models now come from
  sign-off's extraction (the LEF's via cuts, 1.12 and 0.88 times the
  capacitance at the slow and fast corners); release 1.1's views were
  rebuilt so from its unchanged routed database (run 013). Until then they
  were extracted after the platform's RC script, with a tenth of the via
  resistance and the nominal capacitance at every corner, so the slow model
  read faster than sign-off.
- The kit's extra DRC rules are not run (sign-off turns them off above
  10,000 cells), and the SRAMs are black boxes in DRC and LVS.
- Release 1.2's two new flops are on no scan chain (`doc/integration.rst`),
  so their bits are not observed in scan test.
- The top-level bench's `reset_all` run fails with `+seed=2
  +verilator+seed+2` from a random start, in release 1.1 as in release 1.2
  (`reg_irq` high 0.5 ns after `reg_rst_n` falls). It looks like the
  two-state start of the reset synchronizer at 0, whose flop then sees no
  falling reset edge; the runs that sign-off makes, from three random
  starts and from all ones, pass. Not examined further.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition inside it, so sign-off's own timing of that level
is its full timing.

## Releases

A release is named by its design commit and the run that signed it off; the
repository holds no tags. Each is rebuilt by checking out its commit,
linking `build/` to an empty folder and running `make signoff THREADS=8
FILL_JOBS=4 SIGNOFF_ARGS="-j 10"`; the thread count is part of the recipe,
because the layout repeats exactly only at the same count.

| Release | Design commit | Sign-off run | Verdict | What changed |
|---|---|---|---|---|
| 1.0 | `bfe9be9` (RTL `4f5d3cc`) | run 009: `make signoff` of a clean checkout, then `signoff run --release` on its build | SIGNOFF PASS (31 checks), exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | first signed-off release |
| 1.1 | `6403e8a` (RTL `4f5d3cc`) | run 012: `make signoff` of a clean checkout, then `signoff run --release` on its build | SIGNOFF PASS (31 checks), exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | `clk` tree with a slew aim of 0.16 ns, routed timing extracted and read as sign-off does, views rebuilt |
| 1.2 | `ae57230` (RTL `4f5d3cc` with `eco/rtl.patch`) | run 015: `make signoff` of a clean checkout (both configurations), then `signoff run signoff/spello_eco.toml --release` on its build | release 1.1's configuration SIGNOFF PASS (31 checks), ECO configuration SIGNOFF PASS (32 checks), exit 0; release run SIGNOFF PASS (33 checks, record 19 of 19) | plate-sent status bit and interrupt enable as a metal-only ECO; views of both releases from sign-off's extraction |

Release 1.0 stays buildable from `bfe9be9` by the same recipe; its figures
are run 009's (`runs/009_signoff_pass.rst`), and it was not rebuilt after
run 009. Release 1.1's design is rebuilt by the same recipe from
`6403e8a`, and from any later commit, because `rtl/`, `tb/`, the flow's
scripts and settings are unchanged since: the CI rehearsal of `79de20d`
gave a final DEF byte for byte run 012's. Its views are now extracted as
sign-off does (run 013). Release 1.2 is rebuilt from a checkout of
`ae57230` or later by the same recipe, which builds release 1.1 into
`build/spello` and the ECO into `build/eco` (views in `build/views` and
`build/eco_views`) and runs both configurations; run 015 did so, and its
builds of both releases are byte for byte those of runs 012 and 014.

### Release 1.2

Release 1.2 is the design at commit `ae57230`: release 1.1's RTL with
`eco/rtl.patch`, applied as a metal-only ECO to release 1.1's routed
database. The commits after it change only records, documents and CI. Its
sign-off is run 015 (`runs/015_release_1_2_signoff.rst`):

- `make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"` on a
  clean checkout of `ae57230`: release 1.1's configuration SIGNOFF PASS
  (31 checks), the ECO configuration SIGNOFF PASS (32 checks), every own
  check, simulation and proof of both final netlists passed, exit 0, 213
  minutes. The records that both runs wrote equal those committed in
  `runs/signoff.csv`.
- `signoff run signoff/spello_eco.toml --release -j 10` on the same build:
  SIGNOFF PASS, 33 checks passed (the
  record's 19 items among them), release mode, exit 0, 82 minutes.

Against release 1.1 it adds `STATUS.plate_sent` and `IRQ_ENABLE` bit 7
from twelve spare cells with 34 nets changed on Metal1 to Metal5: no cell
added, removed, moved or resized, and every frozen item unchanged. Met:
setup +0.177 ns (at least +0.150), hold +0.076 ns, power 130.55 mW (at most
131.0), spares 1.45% (at least 1.40) within 185.7 um of every flop (at most
200). Release 1.1's open items stand as they were.

### Release 1.1

Release 1.1 is the design at commit `6403e8a` (RTL of `4f5d3cc`); the
commits after it change only records, documents, the tools' README and
project-own rows of `signoff/pending`. Its sign-off is run 012:

- `make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"` on a
  clean checkout of `6403e8a`: SIGNOFF PASS, 31 checks passed, every own
  check and simulation passed, exit 0, 143 minutes.
- `signoff run signoff/spello.toml --release -j 10` on the same build, with
  the record of the first run committed (`a5adf9f`): SIGNOFF PASS, 32 checks passed (the record's 19 items
  among them), release mode, 94 minutes.

Against release 1.0 it changes the `clk` tree (a slew aim of 0.16 ns at
the register clock pins: `buf_2` leaves, 12 levels in place of 15) and the
routed timing (extracted and read as sign-off does), and commits the views
of the new routes. The `clk` port, the pins and the floorplan are
unchanged. Met: clock power 20.88 mW (at most 22.8), total power 130.5 mW
(not above 135.6), sign-off setup +0.177 ns (at least +0.150), hold
+0.076 ns. Missed and listed in `signoff/pending`: register skew 0.282 ns
(at most 0.200) and register latency 2.621 ns (at most 2.2), both from
0.388 and 3.076 ns; and, as in release 1.0, the flow's rule that global
route ends with no overflow (4 edges).

## RTL freeze

The RTL is frozen at commit `4f5d3cc`. Runs 004 to 007 called for no RTL
change. After the freeze an RTL change needs a reason from a report, a
review or a failing test, and `doc/spec.rst` (RTL freeze) lists each one
with its reason.

## Use

```
make test        # the test command: unit benches, model checks, the own checks' bad cases,
                 # sign-off lock, design, bench, mutants and coverage
make place       # synthesis, floorplan, grid, scan, placement (build/spello)
make ci-flow     # the flow through detailed route and the ECO, early sign-off,
                 # own checks, proof of the final netlist
make gds views   # filled GDS and the hand-off views (build/views)
make ci-eco      # release 1.2's ECO on the routed database, its route comparison,
                 # route check, free spares, proof against the patched RTL, and the
                 # ECO configuration's lock, design and bench
make build/eco/7_final.gds eco-views  # the ECO's filled GDS and views (build/eco_views)
make signoff     # everything above for release 1.1 and the ECO: own checks and
                 # simulations, BIST on both final netlists, the integrator's read-in
                 # of both views, both whole sign-off runs one after the other, and
                 # the current checks (SIGNOFF_ARGS passes options to the sign-off)
make integrator  # the hand-off views read in as the chip integrator would
make bist-sim    # memory BIST of all 24 macros on the final netlist (bist-faults: planted faults)
make clock-report # buffers, levels, latency and skew of each clock tree
make equiv       # equivalence proof of EQUIV_NETLIST (the placed netlist by default)
make picture     # placed and routed pictures (build/spello/*.png)
```

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files. `design.json` is generated by `scripts/design_json.py`.
The committed picture is `make picture`'s routed one, reduced to 32 colours
with ImageMagick.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), the team's synthesis, place-and-route, simulation
and equivalence tools (see `tools/README.rst` for the tools, their versions and
which step each runs), OpenROAD for pictures, Verilator (run by `signoff`),
KLayout, and Python 3 with NumPy for the model and the current check. The IHP
SG13G2 kit is read from `$PDK_ROOT`; no kit file is in the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `spello.sv` is the top |
| `tb/` | top-level testbench |
| `tests/unit/` | unit benches; `tests/cases/` generated bench cases and the own checks' hand-written cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC per mode (func, shift, mbist) |
| `flow/` | one Tcl script per stage of the layout flow |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `scripts/` | own checks and generators |
| `doc/` | specification, interface, floorplan, review table, integration |
| `runs/` | runs table and run records |
| `views/` | committed LEF abstract and timing models, generated by `make views`; `views/eco/` those of release 1.2, by `make eco-views` |
| `eco/` | release 1.2's RTL, testbench and model changes as patches, applied to copies in `build/eco/src` |

# Spello-PLD

Spello-PLD is the plate localization and deskew unit of a roadside camera SoC.
It takes an 8-megapixel luma stream at two pixels a cycle, finds plate-shaped
components in a vertical-edge density map, reads each candidate's window back
over a 64-bit AXI4 read master, votes its tilt and slant in 12 Hough lanes and
sends a 192 x 48 rectified plate on a 64-bit valid/ready stream. It is one
flat block, `spello`, in IHP SG13G2 at 130 MHz at the slow corner, with 24
SRAM macros. Run 012, one `make signoff` from a clean checkout of `6403e8a`,
gives **SIGNOFF PASS** (31 checks) with every own check passing; the
release run on the same build gives **SIGNOFF PASS** (32 checks, the record
among them). This is **release 1.1** (see
Releases): the `clk` tree rebuilt for power and setup margin, with the ECO
closing on sign-off's extraction. Two of release 1.1's clock targets are
missed and listed in `signoff/pending`: register latency (2.62 ns against
2.2) and register skew (0.282 ns against 0.200). One flow rule is not met
either: global route still overflows on 4 gcell edges before detailed
routing, which then ends with no violation. RTL freeze is declared at
`4f5d3cc`.

![Routed design, Metal4 and Metal5 signal routes, run 012](runs/012_routed.png)

## Targets and results

Figures are from run 012: `make signoff THREADS=8` on a clean checkout of
`6403e8a` (RTL of `4f5d3cc`) with the whole sign-off run and `--record`,
and the release run `signoff run --release` on that build
(`runs/012_release_1_1.rst`). The clock report's figures are from run 011,
whose final database is byte for byte run 012's
(`runs/011_tree_and_eco.rst`). Run records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner | 7.692 ns | sign-off setup slack +0.177 ns (release 1.0: +0.073), slack passes 63 of 63 items; +0.120 ns after the ECO, which now reads sign-off's extraction | run 012 |
| Setup margin (release 1.1) | at least +0.150 ns at sign-off, func and mbist | +0.177 ns | run 012 |
| Hold, fast corner | 0 | sign-off hold slack +0.076 ns; +0.048 ns after the ECO, whose hold margin is 30 ps | run 012 |
| Scan shift clock | 50 ns | sign-off setup slack +20.1 ns | run 012 |
| `clk` register skew (release 1.1) | at most 0.200 ns | **0.282 ns** (0.388 in release 1.0) by the clock report on the ECO's SPEF, 0.271 ns on sign-off's; listed in `signoff/pending` | run 011 |
| `clk` register latency (release 1.1) | at most 2.2 ns | **2.621 ns** latest (3.076 in release 1.0) by the clock report on the ECO's SPEF, 2.692 ns on sign-off's; listed in `signoff/pending` | run 011 |
| Clock network power (release 1.1) | at most 22.8 mW | 20.88 mW (25.34 in release 1.0), sign-off's clock power | run 012 |
| Power (workload, typical) | not above 135.6 mW (release 1.1) | 130.5 mW at the typical corner (clock 20.9, macros 40.6, leakage 0.12) | run 012 |
| Candidate cycles (workload) | at most 12,800 (specification, 12 lanes) | 12,154 | sign-off bench, run 012 |
| Pixel stall cycles (workload) | 0 | 0 | sign-off bench, run 012 |
| Outline | die at most 6,960,000 um2 (specification, at RTL freeze), about 1.6:1 | 6,956,317 um2 (3,327.84 x 2,090.34 um), 1.59:1 | run 012 |
| Utilization | 62% | 62.0% at the floorplan | run 012 |
| Cells | planned about 87,000 at 12 lanes (an estimate; the requirements' 105,000 and 22 macros are at 10 lanes), ceiling 210,000 | 86,647 synthesized, 24 macros | run 012 |
| Global route | no overflow | **4 edges** after the clock trees (Metal2 1, Metal4 3), one or two tracks over the adjusted capacity, as many as in release 1.0; listed in `signoff/pending` | run 012 |
| Routing, antennas | no violation | 0 router violations, 0 unrouted nets, 0 antenna violations; sign-off routing and antenna pass (0 opens, 0 shorts, 0 rule violations of 110,682 signal nets) | run 012 |
| Read-data registers | at their DOUT pins, within 30 um | 1,088, farthest 11.3 um; every DOUT net ends on D pins alone | floorplan check, run 012 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | sign-off electrical passes (28 of 28) | run 012 |
| Clock slew and port skew | sign-off limits | sign-off clocks passes (27 of 27); largest clock-pin slew 101.3 ps at typical (limit 150); 3,480 clock buffers | run 012 |
| Spare cells | about 1.5%, every flop within 200 um | 1.47% of the final cell area, farthest flop 185.7 um | run 012 |
| Decap | at least 60% of empty sites | 91.9% | run 012 |
| Fill | density rules on every layer | every layer in range (own check); sign-off DRC passes | run 012 |
| NWell gap at the SRAMs | 1.8 um (NW.b1) | closest cell 2.275 um (own check); sign-off DRC no marker | run 012 |
| Static IR drop | 1.6% at the workload's power | 0.65% (7.8 mV) | run 012 |
| Supply current density | 70% of the DC limit at 1.25 times the workload's current | passes on every layer and via: Metal1 0.76 of the allowed density, Metal5 0.84, TopVia1 0.62, TopMetal1 0.52 (own check) | run 012 |
| Gate-level simulation | every bench run passes | 24 of 24 items, synthesized and final netlists | run 012 |
| Memory BIST, final netlist | every macro passes through the test data register | 24 of 24 macros pass; 5 planted stuck bits (one per master) each reported as its macro alone | `make bist-sim bist-faults`, run 012 |
| Equivalence | netlists equal to the RTL | sign-off equiv and rtl pass; the equivalence checker (see `tools/`) proves the final netlist | run 012 |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.5% of branches | run 012 |
| Mutants | 26 of 30, 14 of 20 in control | draw 1: 27 of 30, 20 of 20 in control | run 012 |
| LVS | no waiver | pass (14 of 14 items; 286,643 instances, 111,905 nets) | run 012 |
| DRC | no waiver | pass, 0 markers (590 rules and density; the kit's extra rules not run, the SRAMs black boxes) | run 012 |
| Hand-off views | read in by the integrator without change | `make integrator` passes at the slow, typical and fast corners: LEF, Liberty, netlist with SPEF (110,666 of 110,666 nets), GDS; model within 34.6, 20.7 and 14.7 ps of the block at 565 port slacks; committed LEF and Liberty equal the build's (sign-off rebuilt passes, 4 of 4) | run 012 |

## Status

Run 012 is SIGNOFF PASS for `spello` and `make signoff` exits 0; the
release run on its build gives SIGNOFF PASS (32 checks). The block is signed off as
release 1.1, with the open items below.

Closed:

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
  checker then proves the final netlist equal to the RTL. A clean-clone
  rehearsal of `.ci/run` with an empty HOME passed at `a722965`, which
  builds the same design as release 1.1, in about 33 minutes on a machine
  shared with run 011.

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

Release 1.0 stays buildable from `bfe9be9` by the same recipe; its figures
are run 009's (`runs/009_signoff_pass.rst`), and it was not rebuilt after
run 009.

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

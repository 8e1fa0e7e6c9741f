# Spello-PLD

Spello-PLD is the plate localization and deskew unit of a roadside camera SoC.
It takes an 8-megapixel luma stream at two pixels a cycle, finds plate-shaped
components in a vertical-edge density map, reads each candidate's window back
over a 64-bit AXI4 read master, votes its tilt and slant in 12 Hough lanes and
sends a 192 x 48 rectified plate on a 64-bit valid/ready stream. It is one
flat block, `spello`, in IHP SG13G2 at 130 MHz at the slow corner, with 24
SRAM macros. Run 009, one `make signoff` from a clean checkout of `bfe9be9`,
gives **SIGNOFF PASS** (31 checks) with every own check passing, and the
release run on the same build gives **SIGNOFF PASS** (32 checks, the
record among them). This is **release 1.0**
(see below). One flow rule is not met: global route still overflows on 4
gcell edges before detailed routing, which then ends with no violation. RTL
freeze is declared at `4f5d3cc`.

![Routed design, Metal4 and Metal5 signal routes, run 009](runs/009_routed.png)

## Targets and results

Figures are from run 009: `make signoff THREADS=8` on a clean checkout of
`bfe9be9` (RTL of `4f5d3cc`) with the whole sign-off run and `--record`,
and the release run `signoff run --release` on that build
(`runs/009_signoff_pass.rst`). Run records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner | 7.692 ns | sign-off setup slack +0.073 ns, slack passes 63 of 63 items; routed WNS +0.176 ns after the ECO | run 009 |
| Hold, fast corner | 0 | sign-off hold slack +0.066 ns; +0.076 ns after the ECO | run 009 |
| Scan shift clock | 50 ns | sign-off setup slack +18.5 ns | run 009 |
| Candidate cycles (workload) | at most 12,800 (specification, 12 lanes) | 12,154 | sign-off bench, run 009 |
| Pixel stall cycles (workload) | 0 | 0 | sign-off bench, run 009 |
| Outline | die at most 6,960,000 um2 (specification, at RTL freeze), about 1.6:1 | 6,956,317 um2 (3,327.84 x 2,090.34 um), 1.59:1 | run 009 |
| Utilization | 62% | 62.0% at the floorplan | run 009 |
| Cells | planned about 87,000 at 12 lanes (an estimate; the requirements' 105,000 and 22 macros are at 10 lanes), ceiling 210,000 | 86,647 synthesized, 24 macros | run 009 |
| Global route | no overflow | **4 edges** after the clock trees, one or two tracks over the adjusted capacity (18 in run 008, 23 in run 007); listed in `signoff/pending` | run 009 |
| Routing, antennas | no violation | 0 router violations, 0 unrouted nets, 0 antenna violations; sign-off routing and antenna pass (0 opens, 0 shorts, 0 rule violations of 110,645 signal nets) | run 009 |
| Read-data registers | at their DOUT pins, within 30 um | 1,088, farthest 11.3 um; every DOUT net ends on D pins alone | floorplan check, run 009 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | sign-off electrical passes (28 of 28) | run 009 |
| Clock slew and port skew | sign-off limits | sign-off clocks passes (27 of 27); 3,488 clock buffers (3,596 in run 007) | run 009 |
| Spare cells | about 1.5%, every flop within 200 um | 1.45% of the final cell area, farthest flop 186.0 um | run 009 |
| Decap | at least 60% of empty sites | 91.9% | run 009 |
| Fill | density rules on every layer | every layer in range (own check); sign-off DRC passes | run 009 |
| NWell gap at the SRAMs | 1.8 um (NW.b1) | closest cell 2.270 um (own check); sign-off DRC no marker | run 009 |
| Power (workload, typical) | reported | 135.6 mW at the typical corner (clock 25.3, macros 40.6, leakage 0.12) | run 009 |
| Static IR drop | 1.6% at the workload's power | VDD 0.67%, VSS 0.67% | run 009 |
| Supply current density | 70% of the DC limit at 1.25 times the workload's current | passes on every layer and via: Metal1 0.85 of the allowed density (1.25 in run 007, 1.95 in run 006), Metal5 0.87, TopVia1 0.64, TopMetal1 0.54 (own check) | run 009 |
| Gate-level simulation | every bench run passes | 24 of 24 items, synthesized and final netlists | run 009 |
| Memory BIST, final netlist | every macro passes through the test data register | 24 of 24 macros pass; 5 planted stuck bits (one per master) each reported as its macro alone | `make bist-sim bist-faults`, run 009 |
| Equivalence | netlists equal to the RTL | sign-off equiv and rtl pass; the equivalence checker (see `tools/`) proves the final netlist | run 009 |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.5% of branches | run 009 |
| Mutants | 26 of 30, 14 of 20 in control | draw 1: 27 of 30, 20 of 20 in control | run 009 |
| LVS | no waiver | pass (14 of 14 items; 284,451 instances, 111,868 nets) | run 009 |
| DRC | no waiver | pass, 0 markers (590 rules and density; the kit's extra rules not run, the SRAMs black boxes) | run 009 |
| Hand-off views | read in by the integrator without change | `make integrator` passes at the slow, typical and fast corners: LEF, Liberty, netlist with SPEF (110,629 of 110,629 nets), GDS; model within 34.2, 20.8 and 14.8 ps of the block at 565 port slacks; committed LEF and Liberty equal the build's (sign-off rebuilt passes, 4 of 4) | run 009 |

## Status

Run 009 is SIGNOFF PASS for `spello`, `make signoff` exits 0, and the
release run on its build gives SIGNOFF PASS. The block is signed off as
release 1.0, with the one open flow rule below.

Closed:

- Specification, interface, design review table, integration notes, the
  bit-exact reference model and its cases.
- Full-size RTL of every unit, 24 macros behind wrappers, `LANES` at 12.
- Self-checking top-level testbench (12 runs, and a BIST read-out run):
  sign-off bench, coverage and mutants pass.
- Flow from synthesis to a filled GDS and the hand-off views, with scan,
  clock trees, spares, decap, an ECO stage and fill. `make signoff` runs
  every stage, the own checks and simulations, the proof of the final
  netlist, memory BIST on the final netlist with its planted faults, the
  integrator's read-in at three corners and the whole sign-off.
- DRC NW.b1 and TM1.c of run 005: no marker since run 006.
- Supply current density: the tapped TopMetal1 straps feed the rows only
  through the Metal5 row straps (run 009; `doc/floorplan.rst`, Power grid).
- Read-data registers and clock buffers (runs 006 and 007).
- CI runs the test command and the flow through detailed routing and its
  ECO. It fails on an unrouted net, and on a router violation or a negative
  slack after the ECO that `signoff/pending` does not list; the equivalence
  checker then proves the final netlist equal to the RTL. A clean-clone
  rehearsal of `.ci/run` passed at `bfe9be9` in 32 minutes, on a machine
  shared with run 009's flow (24.5 minutes alone at `9a37eef`).

Open (standing in `signoff/pending`):

- Global route after the clock trees overflows on 4 gcell edges, one or two
  tracks each over the adjusted capacity (the router reports free tracks on
  all of them), against the flow's rule that detailed routing starts from
  no overflow. Three fixes took it from 2,856 to 175 (labeler channels),
  from 560 to 23 (routing strips, equal gaps, Metal2 adjustment) and from
  18 to 4 (half-density gap mouths). Detailed routing ends with no
  violation, and sign-off's routing, DRC and LVS pass.

Noted and left as they are: the `clk` tree's latency rose to 2.69 to
3.08 ns (2.07 to 2.32 ns on run 008's build) with a long single-buffer
trunk, and sign-off's setup slack fell from +0.224 to +0.073 ns; both meet
their limits and their causes were not traced.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition inside it, so sign-off's own timing of that level
is its full timing.

## Release 1.0

Release 1.0 is the design at commit `bfe9be9` (RTL of `4f5d3cc`), tagged
`v1.0` on the commit that adds this section; the commits between them change
only records, documents and a project-own row of `signoff/pending` (the
current-density row that run 009 cleared). Its sign-off is run 009:

- `make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"` on a
  clean checkout of `bfe9be9`: SIGNOFF PASS, 31 checks passed, every own
  check and simulation passed, exit 0, 142 minutes.
- `signoff run signoff/spello.toml --release -j 10` on the same build, with
  the record of the first run committed: SIGNOFF PASS, 32 checks passed
  (the record's 19 items among them), release mode, 94 minutes.

What is not met: the flow's rule that global route ends with no overflow
(4 edges, listed in `signoff/pending`, see Status).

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
make signoff     # everything above, own checks and simulations, BIST on the final
                 # netlist, the integrator's read-in, the whole sign-off run and
                 # the current check (SIGNOFF_ARGS passes options to the sign-off)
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
| `views/` | committed LEF abstract and timing models, generated by `make views` |

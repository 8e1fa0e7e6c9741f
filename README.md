# Spello-PLD

Spello-PLD is the plate localization and deskew unit of a roadside camera SoC.
It takes an 8-megapixel luma stream at two pixels a cycle, finds plate-shaped
components in a vertical-edge density map, reads each candidate's window back
over a 64-bit AXI4 read master, votes its tilt and slant in 12 Hough lanes and
sends a 192 x 48 rectified plate on a 64-bit valid/ready stream. It is one
flat block, `spello`, in IHP SG13G2 at 130 MHz at the slow corner, with 24
SRAM macros. Its last whole sign-off (run 007) gives **SIGNOFF PASS** (31
checks), but the project's own current-density check still fails on the Metal1
rails beside the supply taps (1.25 times the allowed density), so the block is
**not yet released**. RTL freeze is declared at `4f5d3cc`.

![Routed design, Metal4 and Metal5 signal routes, run 007](runs/007_routed.png)

## Targets and results

Figures are from run 007: `make signoff` on a clean checkout of `8fb5b73`
(RTL of `4f5d3cc`) at 4 threads, and the whole sign-off run with `--record`
on that build (`runs/007_grid_and_floorplan.rst`). Run records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Core clock, slow corner | 7.692 ns | sign-off setup slack +0.224 ns, slack passes 63 of 63 items; routed WNS +0.260 ns after the ECO | run 007 |
| Hold, fast corner | 0 | sign-off hold slack +0.067 ns; +0.031 ns (shift) after the ECO | run 007 |
| Scan shift clock | 50 ns | routed setup WNS +19.2 ns | run 007 |
| Candidate cycles (workload) | at most 12,800 (specification, 12 lanes) | 12,154 | sign-off bench, run 007 |
| Pixel stall cycles (workload) | 0 | 0 | sign-off bench, run 007 |
| Outline | die at most 6,960,000 um2 (specification, at RTL freeze), about 1.6:1 | 6,956,317 um2 (3,327.84 x 2,090.34 um), 1.59:1 | run 007 |
| Utilization | 62% | 62.0% at the floorplan | run 007 |
| Cells | planned about 87,000 at 12 lanes (an estimate; the requirements' 105,000 and 22 macros are at 10 lanes), ceiling 210,000 | 86,647 synthesized, 24 macros | run 007 |
| Global route | no overflow | 23 edges after the clock trees, each at most one track over (560 in run 006) | run 007 |
| Routing, antennas | no violation | 0 router violations, 0 unrouted nets, 0 antenna violations; sign-off routing and antenna pass (0 opens, 0 shorts, 0 rule violations of 111,965 nets) | run 007 |
| Read-data registers | at their DOUT pins, within 30 um | 1,088, farthest 11.3 um; every DOUT net ends on D pins alone | floorplan check, run 007 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | sign-off electrical passes (28 of 28) | run 007 |
| Clock slew and port skew | sign-off limits | sign-off clocks passes (27 of 27); 3,596 clock buffers (5,173 in run 006) | run 007 |
| Spare cells | about 1.5%, every flop within 200 um | 1.45% of the final cell area, farthest flop 184.4 um | run 007 |
| Decap | at least 60% of empty sites | 91.9% | run 007 |
| Fill | density rules on every layer | every layer in range (own check; TopMetal1 46.0%); sign-off DRC passes | run 007 |
| NWell gap at the SRAMs | 1.8 um (NW.b1) | closest cell 2.270 um (own check); sign-off DRC no marker | run 007 |
| Power (workload, typical) | reported | 137.1 mW at the typical corner (clock 26.9, macros 40.6, leakage 0.13) | run 007 |
| Static IR drop | 1.6% at the workload's power | VDD 0.68%, VSS 0.66% (1.40% and 1.31% in run 006) | run 007 |
| Supply current density | 70% of the DC limit at 1.25 times the workload's current | **fails** on Metal1: 1.25 times the allowed density beside a VSS tap (1.95 in run 006); TopVia1 0.73 (2.33), Metal5 0.90, TopMetal1 0.48 (own check) | run 007 |
| Gate-level simulation | every bench run passes | 24 of 24 items, synthesized and final netlists | run 007 |
| Memory BIST, final netlist | every macro passes through the test data register | 24 of 24 macros pass; 5 planted stuck bits (one per master) each reported as its macro alone | `make bist-sim bist-faults`, run 007 |
| Equivalence | netlists equal to the RTL | sign-off equiv and rtl pass; the equivalence checker (see `tools/`) proves the final netlist (6,018 of 6,018 points) | run 007 |
| Coverage | 90% of lines and branches | 98.7% of lines, 97.5% of branches | run 007 |
| Mutants | 26 of 30, 14 of 20 in control | draw 1: 27 of 30, 20 of 20 in control | run 007 |
| LVS | no waiver | pass (14 of 14 items) | run 007 |
| DRC | no waiver | pass, 0 markers (590 rules and density; the kit's extra rules not run, the SRAMs black boxes) | run 007 |
| Hand-off views | read in by the integrator without change | `make integrator` passes: LEF, Liberty, netlist with SPEF (111,949 of 111,949 nets), GDS; model within 34.3 ps of the block at 565 port slacks; committed LEF and Liberty equal the build's (sign-off rebuilt passes, 4 of 4) | run 007 |

## Status

Run 007 is SIGNOFF PASS for `spello` with an empty pending list at sign-off
time. It is not signed off as a release: `make signoff` still exits 1 because
the project's current-density check fails on Metal1, which stands in
`signoff/pending`.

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
  integrator's read-in and the whole sign-off (run 006 and run 007).
- DRC NW.b1 and TM1.c of run 005: no marker since run 006.
- Congestion, read-data registers and clock buffers (runs 006 and 007).
- CI runs the test command and the flow through detailed routing and its
  ECO. It fails on an unrouted net, and on a router violation or a negative
  slack after the ECO that `signoff/pending` does not list; the equivalence
  checker then proves the final netlist equal to the RTL. A clean-clone
  rehearsal of `.ci/run` passed in 24.5 minutes at `9a37eef`.

Open (the first stands in `signoff/pending`):

- Supply current density: the Metal1 rails beside the tap columns read 1.25
  times the allowed density. The Metal5 row straps took them from 1.95 and
  cleared TopVia1. A denser row strap pitch is the next step, judged first
  with the grid estimate of `doc/floorplan.rst`.
- Global route still overflows on 23 edges (at most one track each) at the
  pin edge of ACC4, though detailed routing ends clean.
- Release 1.0: `signoff run --release` cannot write the record in the same
  run, so the release run on run 007's record is still to be made.
- The integrator's read-in reads the slow, typical and fast views; its figures in doc/integration.rst are still those of run 007's slow corner.

Flat timing across a hierarchy does not apply: the block is one flat level
with no hardened partition inside it, so sign-off's own timing of that level
is its full timing.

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

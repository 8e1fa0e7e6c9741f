# Spello-PLD

Spello-PLD is the plate localization and deskew unit of a roadside camera SoC.
It takes an 8-megapixel luma stream at two pixels a cycle, finds plate-shaped
components in a vertical-edge density map, reads each candidate's window back
over a 64-bit AXI4 read master, votes its tilt and slant in 12 Hough lanes and
sends a 192 x 48 rectified plate on a 64-bit valid/ready stream. It is one
flat block, `spello`, in IHP SG13G2 at 130 MHz at the slow corner, with 24
SRAM macros.

This is **release 1.3**: release 1.2's RTL with three fixes, laid out anew.
A `pix_sof` pair accepted as `CTRL.enable` falls now starts its frame, no
burst is requested later than two cycles after the first error beat, and the
BIST capture word reads no earlier result after a new start. It is
**signed off** by run 016: one `make signoff` from a clean checkout of
`ea146d5` gave **SIGNOFF PASS** (31 checks) with every own check
passing, exit 0, and the release run on that build gives SIGNOFF PASS
(32 checks, record 19 of 19). The hand-off views come from
sign-off's extraction. Setup slack is +0.534 ns. The power target (132.5
mW against 131.0), two clock targets (register latency 2.626 ns against 2.2,
register skew 0.278 ns against 0.200) and the flow's rule of no
global-route overflow (40 edges) are missed and listed in `signoff/pending`.
RTL freeze is declared at `4f5d3cc`, and the RTL changes since are the
patches in `eco/`.

![Routed design, Metal4 and Metal5 signal routes, run 016](runs/016_routed.png)

## Targets and results

The figures are from run 016: `make signoff` from a clean checkout of
`ea146d5` and the release run on its build
(`runs/016_release_1_3.rst`), whose final DEF is byte for byte that of the
build the figures were first read on. Run records are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS from one clean `make signoff`; the release run passes on its build | SIGNOFF PASS (31 checks), `make signoff` exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | run 016 |
| Release 1.3's fixes | each new bench check fails on release 1.2's RTL and passes on the patched RTL | `registers`, `axi` and `bist` fail on release 1.2's RTL, all 12 runs pass on release 1.3's | `ea146d5` |
| Core clock, slow corner | 7.692 ns; setup at least +0.150 ns, func and mbist | sign-off setup slack +0.534 ns in func and mbist (release 1.1: +0.177) | run 016 |
| Hold, fast corner | positive | +0.063 ns (release 1.1: +0.076) | run 016 |
| Power (workload, typical) | at most 131.0 mW | **132.5 mW** (clock 22.8, macros 40.6, leakage 0.12); release 1.1's layout gave 130.5; listed in `signoff/pending` | run 016 |
| Equivalence | final netlist equal to the patched RTL | sign-off equiv and rtl pass; the equivalence checker (see `tools/`) proves it, 6,018 of 6,018 compare points | run 016 |
| Gate-level simulation | every run of the patched bench; BIST of 24 macros and 5 planted faults; scan shift on 16 chains | 24 of 24 items (synthesized and final netlists); 24 of 24 macros, 5 of 5 faults alone; 16 of 16 chains | run 016 |
| Hand-off views | models from sign-off's extraction; read-in at three corners | pass at slow, typical and fast; model within 4.2, 1.7 and 8.2 ps of the block; outline kept from release 1.1 | run 016 |
| Scan shift clock | 50 ns | sign-off setup slack +19.7 ns | run 016 |
| `clk` register skew | at most 0.200 ns | **0.278 ns** by the clock report on the ECO stage's SPEF; listed in `signoff/pending` | run 016 |
| `clk` register latency | at most 2.2 ns | **2.626 ns** latest by the clock report on the ECO stage's SPEF; listed in `signoff/pending` | run 016 |
| Clock network power | at most 22.8 mW | 22.77 mW (20.88 in release 1.1), 3,756 clock buffers against 3,480 | run 016 |
| Candidate cycles (workload) | at most 12,800 (specification, 12 lanes) | 12,154 | sign-off bench, run 016 |
| Pixel stall cycles (workload) | 0 | 0 | sign-off bench, run 016 |
| Outline | die at most 6,960,000 um2 (specification, at RTL freeze), about 1.6:1 | 6,956,317 um2 (3,327.84 x 2,090.34 um, release 1.1's), 1.59:1 | run 016 |
| Utilization | 62% | 62.0% at the floorplan | run 016 |
| Cells | planned about 87,000 at 12 lanes (an estimate; the requirements' 105,000 and 22 macros are at 10 lanes), ceiling 210,000 | 86,837 synthesized (sign-off's count; 86,764 in release 1.2's patched RTL), 24 macros | run 016 |
| Global route | no overflow | **40 edges** after the clock trees (Metal2 24, Metal4 16), all in the gap between ACC3 and ACC4; listed in `signoff/pending` | run 016 |
| Routing, antennas | no violation | 0 router violations, 0 unrouted nets, 0 antenna violations; sign-off routing and antenna pass | run 016 |
| Read-data registers | at their DOUT pins, within 30 um | 1,088, farthest 11.3 um | floorplan check, run 016 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | sign-off electrical passes (28 of 28) | run 016 |
| Clock slew and port skew | sign-off limits | sign-off clocks passes (27 of 27) | run 016 |
| Spares | at least 1.40% of the cell area, every flop within 200 um of a group | 1.47%, farthest flop 189.4 um; 112 groups, none taken | run 016 |
| Decap | at least 60% of empty sites | 91.7% | run 016 |
| Fill | density rules on every layer | every layer in range (own check), sign-off DRC passes | run 016 |
| NWell gap at the SRAMs | 1.8 um (NW.b1) | passes (own check); sign-off DRC no marker | run 016 |
| Static IR drop | 1.6% at the workload's power | 0.66% (7.9 mV) | run 016 |
| Supply current density | 70% of the DC limit at 1.25 times the workload's current | passes on every layer and via: Metal1 0.90 of the allowed density, Metal5 0.94, TopVia1 0.69, TopMetal1 0.51 (own check) | run 016 |
| Coverage | 90% of lines and branches, patched RTL and bench | 98.7% of lines, 97.5% of branches | run 016 |
| Mutants | 26 of 30, 14 of 20 in control, patched RTL and bench | 27 of 30, 20 of 20 in control | run 016 |
| LVS | no waiver | pass (14 of 14 items) | run 016 |
| DRC | no waiver | pass, 0 markers (590 rules and density; the kit's extra rules not run, the SRAMs black boxes) | run 016 |

## Status

Release 1.3 is signed off (run 016: one `make signoff` from a clean
checkout of `ea146d5`, SIGNOFF PASS, every own check passing, exit 0;
release run SIGNOFF PASS (32 checks, record 19 of 19)).

Closed:

- Release 1.3's fixes: the edge unit takes a `pix_sof` pair by the state
  in which `pix_ready` was decided and keeps the frame path busy from the
  handshake, so a BIST start in those cycles is refused; the fetch unit
  stops issuing at the port handshake of an error beat, and the address
  slice drops a burst not yet presented; the test data register reads
  `done`, `refused`, `pass` and the fail bits as 0 from the update of a
  start until its outcome, and takes `pass` and the fail bits only with the
  synchronized `done`. Each has a check in the patched bench that fails on
  release 1.2's RTL, and the specification's RTL-freeze table lists them.
- The crossing of the BIST results into the capture word is of the
  qualified scheme, which sign-off verifies against the `done`
  synchronizer.
- The specification and interface give `rst_n` a minimum of 200 ns and
  state the line and frame gaps in idle cycles, the register port's setup
  in the request cycle, when a BIST start is checked, the result through
  `trst_n`, the source of `trst_n`, the error latency of the fetch, the
  row address modulo 2^32, the frame end of a candidate with an error
  response and the one-row window.
- Release 1.3's layout: the whole flow from the patched RTL with release
  1.1's core kept, every register on the 16 scan chains (1,219 flops each),
  and the views from sign-off's extraction.
- Specification, interface, design review table, integration notes, the
  bit-exact reference model and its cases.
- Full-size RTL of every unit, 24 macros behind wrappers, `LANES` at 12.
- Self-checking top-level testbench (12 runs, and a BIST read-out run):
  sign-off bench, coverage and mutants pass on the patched RTL and bench.
  The bench and its case folders are locked limits: sign-off's lock check
  holds them equal to the locked copies, and the changes after RTL freeze
  are patches applied to copies, so the workload behind the power figures
  is fixed.
- Flow from synthesis to a filled GDS and the hand-off views, with scan,
  clock trees, spares, decap, an ECO stage and fill. `make signoff` runs
  every stage, the own checks and simulations, the proof of the final
  netlist, memory BIST on the final netlist with its planted faults, the
  integrator's read-in at three corners and the whole sign-off.
- Timing closure: the ECO stage reads the routes as sign-off extracts them
  (via cuts at the LEF's resistance, each corner at its capacitance); the
  correlation is in `doc/floorplan.rst` (Timing closure).
- CI runs the test command beside the flow through detailed routing and
  its ECO stage. It fails on an unrouted net, and on a router violation or a
  negative slack after the ECO stage that `signoff/pending` does not list;
  the equivalence checker then proves the final netlist equal to the
  patched RTL. A clean-clone rehearsal of `589b4ed` (`.ci/run`, empty HOME)
  passed in 866 s with the flow and the test command side by side on an
  otherwise idle machine (993 s for `ce661e8` beside run 016's sign-off).

Open (standing in `signoff/pending`):

- Power 132.5 mW on the workload at the typical corner against the 131.0
  mW target (130.5 mW on release 1.1's layout). The clock network takes
  22.8 mW against 20.9, with 3,756 clock buffers from the tree stage
  against 3,480, for the same clock tree settings; the macros' 40.6 mW is
  unchanged. The layout run was not repeated to chase it.
- `clk` register latency 2.626 ns against the 2.2 ns target (3.076 in
  release 1.0). The tree builder balances every register to the latest and
  pads the near ones, and from the port east of the south macro row the
  floor is about 1.9 ns. A scripted trunk, clock gates moved to their
  flops, a buffer at the mux and the router's repair of the routed tree
  each came out later than the tree taken (runs 010 and 011).
- `clk` register skew 0.278 ns against 0.200 ns (0.388 in release 1.0).
  The builder's estimates do not follow the routed clock wires, which run
  mostly on Metal4 and Metal5, so the registers that it padded with wire
  arrive early once routed (runs 010 and 011).
- Global route after the clock trees overflows on 40 gcell edges, up to
  four tracks over the adjusted capacity, all in the gap between ACC3 and
  ACC4 of the upper lane row, against the flow's rule that detailed routing
  starts from no overflow (releases 1.0 to 1.2 had 4 edges, two of them in
  the same gap). Raising the gaps' half-density region moved the crowding
  up the gap (88 edges on a scratch build). Detailed routing ends with no
  violation, and sign-off's routing, DRC and LVS pass.

Noted and left as they are:

- The top-level bench holds `rst_n` low for 100 ns in its resets, below
  the 200 ns minimum of the specification's reset table. The bench is
  locked, and the release 1.3 checks do not change it.
- Sign-off's own `clock_skew_ns` figure reads 0.402 ns on release 1.3
  (0.257 ns in release 1.1). It is no bar of the configuration, and what
  it spans was not examined.
- The new bench checks run at 12 lanes only, because sign-off sets no
  parameter of the bench, and the BIST start's arrival in `clk` in the
  frame-start check is estimated from the clock periods.
- The pins of release 1.3 lie in release 1.1's edge regions on release
  1.1's outline, but at other places along them (`doc/generated/pins.rst`).
- The kit's extra DRC rules are not run (sign-off turns them off above
  10,000 cells), and the SRAMs are black boxes in DRC and LVS.
- The top-level bench's `reset_all` run failed with `+seed=2
  +verilator+seed+2` from a random start in releases 1.1 and 1.2 (`reg_irq`
  high 0.5 ns after `reg_rst_n` falls); it was not run on release 1.3. The
  runs that sign-off makes, from three random starts and from all ones,
  pass.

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
| 1.2 | `ae57230` (RTL `4f5d3cc` with `eco/rtl.patch` of `76b80b1`) | run 015: `make signoff` of a clean checkout (both configurations), then `signoff run signoff/spello_eco.toml --release` on its build | release 1.1's configuration SIGNOFF PASS (31 checks), ECO configuration SIGNOFF PASS (32 checks), exit 0; release run SIGNOFF PASS (33 checks, record 19 of 19) | plate-sent status bit and interrupt enable as a metal-only ECO of release 1.1's layout |
| 1.3 | `ea146d5` (RTL `4f5d3cc` with `eco/rtl.patch` of `8d9eddb`) | run 016: `make signoff` of a clean checkout, then `signoff run --release` on its build | SIGNOFF PASS (31 checks), exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | three RTL fixes (frame start, bursts after an error beat, BIST capture word), laid out anew on release 1.1's outline |

Releases 1.0 and 1.1 stay buildable from their commits by the same recipe,
and release 1.2 from `ae57230` to `2e33f78`, whose make rules build release
1.1 and the metal-only ECO on it. From `639a0a5` on, `make` builds release
1.3's layout from the patched RTL. Release 1.2's ECO scripts
(`flow/plate_sent_eco.tcl`, `scripts/eco_nets.py`, `flow/refill_gds.py`,
`scripts/route_diff.py`) and its configuration (`signoff/spello_eco.toml`)
stay in the tree, outside the build and CI; they run at `2e33f78`.

### Release 1.3

Release 1.3 is the design at commit `ea146d5`; the commits after it
change only CI, documents and records. Its sign-off is run 016
(`runs/016_release_1_3.rst`):

- `make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"` on a
  clean checkout of `ea146d5`: SIGNOFF PASS, 31 checks passed, every
  own check, simulation and proof passed, exit 0, 79 minutes.
- `signoff run signoff/spello.toml --release -j 10` on the same build:
  SIGNOFF PASS, 32 checks passed (the record's 19 of 19 items
  among them), release mode, exit 0, 62 minutes.

Against release 1.2 it mends three faults of the RTL and is laid out anew:
release 1.2's change was made of spare cells, and the three fixes, which
add four registers in three units and rework a burst counter and a register
slice, are synthesized with the rest. The outline is release 1.1's; the
pins, the clock trees and the placement are new. Met: setup +0.534 ns
(at least +0.150), hold +0.063 ns, clock power 22.77 mW (at most 22.8),
spares 1.47% (at least 1.40) within 189.4 um of every flop (at most 200).
Missed and listed in `signoff/pending`: power 132.5 mW (at most 131.0),
register latency 2.626 ns and skew 0.278 ns, as in release 1.1, and
global-route overflow on 40 edges.

### Release 1.2

Release 1.2 is the design at commit `ae57230`: release 1.1's layout with
`STATUS.plate_sent` and its interrupt enable made of twelve spare cells and
34 changed nets, signed off by run 015 (`runs/015_release_1_2_signoff.rst`)
in both configurations, with the release run SIGNOFF PASS (33 checks).

### Release 1.1

Release 1.1 is the design at commit `6403e8a` (RTL of `4f5d3cc`), signed
off by run 012 (`runs/012_release_1_1.rst`): SIGNOFF PASS (31 checks) and
the release run SIGNOFF PASS (32 checks). Against release 1.0 it changes
the `clk` tree (a slew aim of 0.16 ns at the register clock pins) and the
routed timing (extracted and read as sign-off does).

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
make sources     # eco/*.patch applied to copies of rtl/, tb/ and the model (build/eco/src)
make ci-flow     # the flow through detailed route and its ECO stage, early sign-off,
                 # own checks, proof of the final netlist
make gds views   # filled GDS and the hand-off views (build/views)
make signoff     # everything above: own checks and simulations, BIST on the final
                 # netlist, the integrator's read-in, the whole sign-off run and the
                 # current check (SIGNOFF_ARGS passes options to the sign-off)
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
| `eco/` | the RTL, testbench and model changes after RTL freeze as patches, applied to copies in `build/eco/src` |

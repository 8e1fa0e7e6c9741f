# Spello-PLD

Spello-PLD is the plate localization and deskew unit of a roadside camera SoC.
It takes an 8-megapixel luma stream at two pixels a cycle, finds plate-shaped
components in a vertical-edge density map, reads each candidate's window back
over a 64-bit AXI4 read master, votes its tilt and slant in 12 Hough lanes and
sends a 192 x 48 rectified plate on a 64-bit valid/ready stream. It is one
flat block, `spello`, in IHP SG13G2 at 130 MHz at the slow corner, with 24
SRAM macros.

This is **release 1.5**: release 1.4's RTL and layout with the metal fill
of its GDS redone, so that every fill shape keeps the kit's extra fill
rules (at least 1 um wide, 0.42 um apart), and sign-off's DRC now runs the
kit's extra rules. Release 1.4 mended two RTL faults: a BIST start that
reaches `clk` while a frame's list is being handed to the candidate path is
refused, and a capture of the BIST result as `rst_n` clears it reads the
whole result or the cleared word. It is **signed off** by run 018: one
`make signoff` from a clean checkout of `f9e1078` gave **SIGNOFF PASS** (31
checks, the kit's main and extra DRC rules among them) with every own check
passing, exit 0, and the release run on that build gives SIGNOFF PASS (32
checks, record 19 of 19). The hand-off views come from sign-off's
extraction. Setup slack is +0.480 ns and power 130.4 mW. Two clock targets
of release 1.1 (register latency 2.599 ns against 2.2, register skew
0.257 ns against 0.200) and the flow's rule of no global-route overflow
(3 edges) are missed and listed in `signoff/pending`. RTL freeze is
declared at `4f5d3cc`, and the RTL changes since are the patches in `eco/`.

![Routed design, Metal4 and Metal5 signal routes, run 017](runs/017_routed.png)

## Targets and results

The figures are from run 018: `make signoff` from a clean checkout of
`f9e1078` and the release run on its build (`runs/018_release_1_5.rst`).
Its final DEF and netlist are byte for byte those of run 017
(`runs/017_release_1_4.rst`), whose routed picture is above. Run records
are in `runs/`.

| Target | Limit | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS from one clean `make signoff`; the release run passes on its build | SIGNOFF PASS (31 checks), `make signoff` exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | run 018 |
| Release 1.4's fixes | each new bench check fails on release 1.3's RTL and passes on the patched RTL | `bist` and `reset_core` fail on release 1.3's RTL, all 12 runs pass on release 1.4's | `f411616` |
| Core clock, slow corner | 7.692 ns; setup at least +0.150 ns, func and mbist | sign-off setup slack +0.480 ns in func and mbist (release 1.3: +0.534) | run 018 |
| Hold, fast corner | positive | +0.042 ns (release 1.3: +0.063) | run 018 |
| Power (workload, typical) | at most 131.0 mW | 130.4 mW (clock 20.7, macros 40.6, leakage 0.12); release 1.3 gave 132.5 | run 018 |
| Equivalence | final netlist equal to the patched RTL | sign-off equiv and rtl pass; the equivalence checker (see `tools/`) proves it, 6,018 of 6,018 compare points | run 018 |
| Gate-level simulation | every run of the patched bench; BIST of 24 macros and 5 planted faults; scan shift on 16 chains | 24 of 24 items (synthesized and final netlists); 24 of 24 macros, 5 of 5 faults alone; 16 of 16 chains | run 018 |
| Hand-off views | models from sign-off's extraction; read-in at three corners | pass at slow, typical and fast; model within 34.8, 20.2 and 14.8 ps of the block (tolerance 40); outline kept from release 1.1 | run 018 |
| Scan shift clock | 50 ns | sign-off setup slack +21.6 ns | run 018 |
| `clk` register skew | at most 0.200 ns; no worse than release 1.3's 0.278 | **0.257 ns** by the clock report on the ECO stage's SPEF; listed in `signoff/pending` | run 018 |
| `clk` register latency | at most 2.2 ns; no worse than release 1.2's 2.621 | **2.599 ns** latest by the clock report on the ECO stage's SPEF; listed in `signoff/pending` | run 018 |
| Clock network power | at most 22.8 mW | 20.68 mW (22.77 in release 1.3, 20.88 in release 1.1) | run 018 |
| Candidate cycles (workload) | at most 12,800 (specification, 12 lanes) | 12,154 | sign-off bench, run 018 |
| Pixel stall cycles (workload) | 0 | 0 | sign-off bench, run 018 |
| Outline | die at most 6,960,000 um2 (specification, at RTL freeze), about 1.6:1 | 6,956,317 um2 (3,327.84 x 2,090.34 um, release 1.1's), 1.59:1 | run 018 |
| Utilization | 62% | 62.0% at the floorplan | run 018 |
| Cells | planned about 87,000 at 12 lanes (an estimate; the requirements' 105,000 and 22 macros are at 10 lanes), ceiling 210,000 | 87,040 synthesized (sign-off's count), 24 macros | run 018 |
| Global route | no overflow; no more than release 1.2's 4 edges | **3 edges** after the clock trees (Metal1 1, Metal3 2), at the corners of WB1 and WB2 by the AXI channel; listed in `signoff/pending` | run 018 |
| Routing, antennas | no violation | 0 router violations, 0 unrouted nets, 0 antenna violations; sign-off routing and antenna pass | run 018 |
| Read-data registers | at their DOUT pins, within 30 um | 1,088, farthest 11.3 um | floorplan check, run 018 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | sign-off electrical passes (28 of 28) | run 018 |
| Clock slew and port skew | sign-off limits | sign-off clocks passes (27 of 27) | run 018 |
| Spares | at least 1.40% of the cell area, every flop within 200 um of a group | 1.46%, farthest flop 180.8 um; 111 groups, none taken | run 018 |
| Decap | at least 60% of empty sites | 91.7% | run 018 |
| Fill | density rules on every layer; the kit's fill rules (at least 1 um wide, 0.42 um apart) | every layer in range (own check; Metal2 37.5%, the lowest global figure of a metal); sign-off DRC, the kit's extra rules among them, no marker | run 018 |
| NWell gap at the SRAMs | 1.8 um (NW.b1) | passes (own check); sign-off DRC no marker | run 018 |
| Static IR drop | 1.6% at the workload's power | 0.66% (7.9 mV) | run 018 |
| Supply current density | 70% of the DC limit at 1.25 times the workload's current | passes on every layer and via: Metal1 0.87 of the allowed density, Metal5 0.91, TopVia1 0.67, TopMetal1 0.49 (own check) | run 018 |
| Coverage | 90% of lines and branches, patched RTL and bench | 98.7% of lines, 97.5% of branches | run 018 |
| Mutants | 26 of 30, 14 of 20 in control, patched RTL and bench | 27 of 30, 20 of 20 in control | run 018 |
| LVS | no waiver | pass (14 of 14 items) | run 018 |
| DRC | no waiver; the kit's main, extra and density rules | pass, 0 markers (main, extra and density rules; the release run leaves the extra rules out; the SRAMs black boxes) | run 018 |

## Status

Release 1.5 is signed off (run 018: one `make signoff` from a clean
checkout of `f9e1078`, SIGNOFF PASS, every own check passing, exit
0; release run SIGNOFF PASS (32 checks, record 19 of 19)).

Closed:

- Release 1.5's fill: no fill shape under 1 um wide and 0.45 um between
  fill shapes on Metal2 and Metal3, where release 1.4's narrow strips and
  0.3 um spaces broke the kit's extra rules MnFil.a1 and MnFil.b. Metal2
  and Metal3 reach their global density with further fill patterns aligned
  to the gaps between routes (37.5% and 40.6%, rule 35%). `make signoff`
  runs the kit's extra rules on the whole GDS (`decks.extra_rules = true`),
  and in run 018 they found no marker.
- Release 1.4's fixes: a frame stays in the frame path until its list has
  been handed to the candidate path (`list_pending` from the labeler's
  `frame_done` to the handover), so a BIST start in those cycles is
  refused; the test data register reads `pass` and the fail bits from `tck`
  copies that hold while the synchronized `done` is high, so a capture as
  `rst_n` clears the result reads the whole result or the cleared word. Each
  has a check in the patched bench that fails on release 1.3's RTL, and the
  specification's RTL-freeze table lists them.
- The crossing of the BIST results is of the qualified scheme, and its
  reason describes the `tck` copies; sign-off verifies it against the
  `done` synchronizer.
- Release 1.3's fixes (frame start, bursts after an error beat, the capture
  word after a new start) and release 1.2's plate-sent status bit, each
  with its checks.
- Release 1.4's layout: the whole flow from the patched RTL with release
  1.1's core kept, leaf clusters of at most 150 um, the macro clock buffers
  at their taps, the `clk` tree balanced again on its routes
  (`doc/floorplan.rst`, Clock balance on the routes), every register on the
  16 scan chains (1,214 to 1,221 flops each), and the views from sign-off's
  extraction. Power (130.4 mW), `clk` register latency (2.599 ns) and
  global-route overflow (3 edges) are back within release 1.2's figures,
  and the register skew (0.257 ns) is below release 1.3's.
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
  clock trees, spares, decap, a clock balance stage, an ECO stage and fill.
  `make signoff` runs every stage, the own checks and simulations, the
  proof of the final netlist, memory BIST on the final netlist with its
  planted faults, the integrator's read-in at three corners and the whole
  sign-off.
- Timing closure: the ECO stage reads the routes as sign-off extracts them
  (via cuts at the LEF's resistance, each corner at its capacitance); the
  correlation is in `doc/floorplan.rst` (Timing closure).
- CI runs the test command beside the flow through detailed routing, the
  clock balance and the ECO stage. It fails on an unrouted net, and on a
  router violation or a negative slack after the ECO stage that
  `signoff/pending` does not list; the equivalence checker then proves the
  final netlist equal to the patched RTL. A clean-clone rehearsal of
  `f9e1078` (`.ci/run`, empty HOME) passed in 933 s with the flow and the
  test command side by side, on a machine shared with run 018's sign-off.

Open (standing in `signoff/pending`):

- `clk` register latency 2.599 ns against the 2.2 ns target of release 1.1
  (2.621 ns in release 1.1, 2.626 ns in release 1.3). The clock balance
  stage holds the latest register at 2.60 ns on the routes; from the port
  east of the south macro row the tree builder's floor is about 1.9 ns,
  and a scripted trunk, clock gates moved to their flops, a buffer at the
  mux, the mux at the flops' centre and the router's repair of the routed
  tree each came out later (runs 010, 011 and 017).
- `clk` register skew 0.257 ns against 0.200 ns. The builder's estimates do
  not follow the routed clock wires, and the clock balance stage brings the
  routed spread from 0.422 to 0.257 ns against its own limit of 0.26 ns; a
  tighter limit was not tried.
- Global route after the clock trees overflows on 3 gcell edges, each one
  track over the adjusted capacity, at the corners of WB1 and WB2 where the
  AXI channel opens under the north row, against the flow's rule that
  detailed routing starts from no overflow (4 edges in releases 1.0 to 1.2,
  40 in release 1.3). Detailed routing ends with no violation, and
  sign-off's routing, DRC and LVS pass.

Noted and left as they are:

- The top-level bench holds `rst_n` low for 100 ns in its resets, below
  the 200 ns minimum of the specification's reset table. The bench is
  locked; release 1.4's check of a capture racing `rst_n` holds it for
  200 ns.
- The BIST start check of release 1.4 uses the `forwarding` case, whose
  one candidate ends on an SLVERR at its first beat, so it rests on the
  capture word and the candidate's error header, not on plate pixels. The
  new checks run at 12 lanes only, and the BIST start's arrival in `clk` is
  estimated from the clock periods in both start checks.
- The views' timing model agrees with the flat block within 34.8 ps at the
  slow corner, at `tdr_update` hold, against 4.2 ps for release 1.3's and
  the tolerance of 40 ps. Why it grew was not examined.
- The 222 spare flops are clocked by the tree so that an ECO needs no clock
  wiring; they take 1.19 mW of the workload's power on a trial build of run 017 and
  are the earliest registers of the routed tree before the clock balance.
- Sign-off's own `clock_skew_ns` figure reads 0.338 ns on release
  1.4. It is no bar of the configuration, and what it spans was not
  examined.
- The pins lie in release 1.1's edge regions on release 1.1's outline, but
  at other places along them (`doc/generated/pins.rst`).
- The release run leaves the kit's extra DRC rules out (sign-off's rule for
  a release of over 10,000 cells); `make signoff` runs them. The SRAMs are
  black boxes in DRC and LVS.
- The metal fill is not in the extraction that timing, power and the views
  read.
- The top-level bench's `reset_all` run failed with `+seed=2
  +verilator+seed+2` from a random start in releases 1.1 and 1.2 (`reg_irq`
  high 0.5 ns after `reg_rst_n` falls); it was not run on releases 1.3 and
  1.4. The runs that sign-off makes, from three random starts and from all
  ones, pass.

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
| 1.4 | `1a4d73e` (RTL `4f5d3cc` with `eco/rtl.patch` of `6d35464`) | run 017: `make signoff` of a clean checkout, then `signoff run --release` on its build | SIGNOFF PASS (31 checks), exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | two RTL fixes (BIST start at a list's handover, BIST capture at `rst_n`), laid out anew with 150 um leaf clusters, macro clock buffers at their taps and the `clk` tree balanced on its routes |
| 1.5 | `f9e1078` (RTL `4f5d3cc` with `eco/rtl.patch` of `6d35464`) | run 018: `make signoff` of a clean checkout, then `signoff run --release` on its build | SIGNOFF PASS (31 checks, the kit's extra DRC rules among them), exit 0; release run SIGNOFF PASS (32 checks, record 19 of 19) | release 1.4's layout with the metal fill redone within the kit's extra fill rules |

The fill of releases 1.0 to 1.4 (the same table of shapes in
`flow/fill_gds.py` at each design commit) draws Metal2 and Metal3 fill
shapes 0.3 and 0.5 um wide, and Metal2 fill shapes 0.3 um apart, against the
kit's extra rules MnFil.a1 and MnFil.b, which their sign-offs did not run.
Release 1.4's fill was checked against those rules and breaks them
(`runs/018_release_1_5.rst`); the GDS files of releases 1.0 to 1.3 were not
checked again. Only release 1.5's GDS is fit to hand off.

Releases 1.0 and 1.1 stay buildable from their commits by the same recipe,
and release 1.2 from `ae57230` to `2e33f78`, whose make rules build release
1.1 and the metal-only ECO on it. From `639a0a5` on, `make` builds release
1.3's layout from the patched RTL. Release 1.2's ECO scripts
(`flow/plate_sent_eco.tcl`, `scripts/eco_nets.py`, `flow/refill_gds.py`,
`scripts/route_diff.py`) and its configuration (`signoff/spello_eco.toml`)
stay in the tree, outside the build and CI; they run at `2e33f78`.
Release 1.3 is built by `ea146d5`, and from `d61886e` on `make` builds
release 1.4's layout, with the clock balance stage. Release 1.4's GDS, with
its earlier fill, is built by `1a4d73e`; from `f9e1078` on `make` builds
release 1.5's.

### Release 1.5

Release 1.5 is the design at commit `f9e1078`; the commits after it change
only documents and records. Its sign-off is run 018
(`runs/018_release_1_5.rst`):

- `make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"` on a
  clean checkout of `f9e1078`: SIGNOFF PASS, 31 checks passed, the kit's
  main and extra DRC rules and its density rules with no marker, every own
  check, simulation and proof passed, exit 0, 112 minutes.
- `signoff run signoff/spello.toml --release -j 10` on the same build:
  SIGNOFF PASS, 32 checks passed (the record's 19 of 19 items among
  them), release mode, exit 0, 53 minutes.

Against release 1.4 only the GDS's metal fill changes. Release 1.4's fill
took strips 0.3 and 0.5 um wide on Metal2 and Metal3 and kept Metal2's fill
shapes 0.3 um apart, against the kit's extra rules MnFil.a1 (at least 1 um)
and MnFil.b (at least 0.42 um); the configuration had left the extra rules
out of sign-off, which passed on the main rules alone. The routed DEF, the
final netlist and the views are release 1.4's, byte for byte, and so are
every timing, power and clock figure.

### Release 1.4

Release 1.4 is the design at commit `1a4d73e`. Its sign-off is run 017
(`runs/017_release_1_4.rst`):

- `make signoff THREADS=8 FILL_JOBS=4 SIGNOFF_ARGS="-j 10 --record"` on a
  clean checkout of `1a4d73e`: SIGNOFF PASS, 31 checks passed, every
  own check, simulation and proof passed, exit 0, 68 minutes.
- `signoff run signoff/spello.toml --release -j 10` on the same build:
  SIGNOFF PASS, 32 checks passed (the record's 19 of 19 items among
  them), release mode, exit 0, 48 minutes.

Against release 1.3 it mends two faults of the RTL, which add a flag from
the labeler's frame end to the list's handover and 25 `tck` registers for
the BIST results, and is laid out anew. The outline is release 1.1's. The
tree stage takes leaf clusters of at most 150 um and a slew aim of 0.15 ns,
the macro clock buffers stand at their taps, and a new stage balances the
routed `clk` tree on its extraction. Met again: power 130.4 mW (at most
131.0), `clk` register latency 2.599 ns (no worse than 2.621) and
global-route overflow on 3 edges (no more than 4); register skew 0.257 ns
(no worse than 0.278). Met as before: setup +0.480 ns (at least +0.150),
hold +0.042 ns, clock power 20.68 mW (at most 22.8), spares 1.46% (at least
1.40) within 180.8 um of every flop (at most 200). Still listed in
`signoff/pending`: the latency and skew targets of release 1.1 and the
flow's rule of no overflow.

### Release 1.3

Release 1.3 is the design at commit `ea146d5`, signed off by run 016
(`runs/016_release_1_3.rst`): SIGNOFF PASS (31 checks) and the release run
SIGNOFF PASS (32 checks). It mended three faults of release 1.2's RTL and
was laid out anew on release 1.1's outline, with power 132.5 mW, register
latency 2.626 ns, skew 0.278 ns and global-route overflow on 40 edges.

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
make clock-balance # the routed clk tree balanced on its extraction (build/spello/5_clock.odb)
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

include = ["signoff/spello.limits.toml", "signoff/power_sources.toml", "signoff/spello.common.toml"]
design = "$eco/src/design.json"
patience = 4

# Release 1.2: release 1.1's final layout with the plate-sent status bit made
# of spare cells and new wires. The patched RTL and testbench are copies in
# the ECO's build folder.
[vars]
build = "build/spello"
eco = "build/eco"

[files]
synth = "$eco/synth/1_synth.v"
def = "$eco/7_final.def"
gds = "$eco/7_final.gds"

# FROZEN LAYOUT
[frozen]
start = "$build/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change: the spare cells placed in release 1.1 are wired in, and no cell, clock tree, pin or outline of release 1.1 may change"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.150

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.150

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 131.0

# PLANTED MEMORY FAULTS
# One read-data bit stuck in one macro of each master, planted in the copy's
# final netlist. The BIST run through the test data register must name that
# macro alone.
[[fault]]
name = "sram_1p_512x64_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/eco/7_final.v --instance u_label.u_prev.u_macro --port A --bit 37 --stuck 1 --out build/eco/7_final.v"
command = "make eco-bist-sim"
says = "bist_readout: only PRL fails"
needs = ["build/eco/7_final.v"]

[[fault]]
name = "sram_1p_512x32_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/eco/7_final.v --instance u_extract.u_points.u_macro --port A --bit 5 --stuck 0 --out build/eco/7_final.v"
command = "make eco-bist-sim"
says = "bist_readout: only EPL fails"
needs = ["build/eco/7_final.v"]

[[fault]]
name = "sram_2p_512x32_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/eco/7_final.v --instance u_label.u_box1.u_macro --port B --bit 31 --stuck 1 --out build/eco/7_final.v"
command = "make eco-bist-sim"
says = "bist_readout: only BOX1 fails"
needs = ["build/eco/7_final.v"]

[[fault]]
name = "sram_2p_512x16_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/eco/7_final.v --instance u_label.u_equiv.u_macro --port A --bit 0 --stuck 0 --out build/eco/7_final.v"
command = "make eco-bist-sim"
says = "bist_readout: only EQ fails"
needs = ["build/eco/7_final.v"]

[[fault]]
name = "sram_2p_256x16_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/eco/7_final.v --instance 'u_hough.g_lane[7].u_lane.u_acc.u_macro' --port B --bit 12 --stuck 1 --out build/eco/7_final.v"
command = "make eco-bist-sim"
says = "bist_readout: only ACC7 fails"
needs = ["build/eco/7_final.v"]

# COMMITTED VIEWS
# The LEF abstract and the timing models are committed for the chip
# integrator; each build must give the same.
[[rebuilt]]
committed = "views/eco/spello.lef"
built = "$eco/../eco_views/spello.lef"

[[rebuilt]]
committed = "views/eco/spello_*.lib"
built = "$eco/../eco_views/spello_*.lib"

include = ["signoff/spello.limits.toml", "signoff/power_sources.toml", "signoff/spello.common.toml"]
design = "build/eco/src/design.json"
patience = 4

# The layout to judge and its build folder; -D layout=4_place judges the
# placed design, and -D build=FOLDER another build of the same commit.
[vars]
layout = "6_final"
build = "build/spello"

[files]
synth = "$build/1_synth.v"
def = "$build/$layout.def"
gds = "$build/$layout.gds"

# PLANTED MEMORY FAULTS
# One read-data bit stuck in one macro of each master, planted in the copy's
# final netlist. The BIST run through the test data register must name that
# macro alone.
[[fault]]
name = "sram_1p_512x64_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/spello/6_final.v --instance u_label.u_prev.u_macro --port A --bit 37 --stuck 1 --out build/spello/6_final.v"
command = "make bist-sim"
says = "bist_readout: only PRL fails"
needs = ["build/spello/6_final.v"]

[[fault]]
name = "sram_1p_512x32_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/spello/6_final.v --instance u_extract.u_points.u_macro --port A --bit 5 --stuck 0 --out build/spello/6_final.v"
command = "make bist-sim"
says = "bist_readout: only EPL fails"
needs = ["build/spello/6_final.v"]

[[fault]]
name = "sram_2p_512x32_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/spello/6_final.v --instance u_label.u_box1.u_macro --port B --bit 31 --stuck 1 --out build/spello/6_final.v"
command = "make bist-sim"
says = "bist_readout: only BOX1 fails"
needs = ["build/spello/6_final.v"]

[[fault]]
name = "sram_2p_512x16_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/spello/6_final.v --instance u_label.u_equiv.u_macro --port A --bit 0 --stuck 0 --out build/spello/6_final.v"
command = "make bist-sim"
says = "bist_readout: only EQ fails"
needs = ["build/spello/6_final.v"]

[[fault]]
name = "sram_2p_256x16_stuck_bit"
build = "python3 scripts/plant_sram_fault.py --netlist build/spello/6_final.v --instance 'u_hough.g_lane[7].u_lane.u_acc.u_macro' --port B --bit 12 --stuck 1 --out build/spello/6_final.v"
command = "make bist-sim"
says = "bist_readout: only ACC7 fails"
needs = ["build/spello/6_final.v"]

# COMMITTED VIEWS
# The LEF abstract and the timing models are committed for the chip
# integrator; each build must give the same.
[[rebuilt]]
committed = "views/spello.lef"
built = "$build/../views/spello.lef"

[[rebuilt]]
committed = "views/spello_*.lib"
built = "$build/../views/spello_*.lib"

# TEAM TOOLS
# Synthesis, place and route, simulation and equivalence. The Makefile names
# none of them, so a change of tool stays in this file.
SYNTH := gatesyn
SYNTH_FLAGS :=
PNR := laypnr
PNR_FLAGS := -exit -no_init -threads $(THREADS)
SIM := poppy
SIM_FLAGS :=
EQUIV := eqcheck
EQUIV_FLAGS :=

# SYNTHESIS
$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	@mkdir -p $(@D)
	env FLOW_DIR=flow SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_LANES=$(LANES) \
	  SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	  SYNTH_STAGES=$(BUILD)/1_synth.stages SYNTH_NETLIST=$@.tmp \
	  $(SYNTH) $(SYNTH_FLAGS) tools/synth.tcl > $(BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	mv $@.tmp $@
	grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/1_synth.log

# PLACE AND ROUTE
# Every stage is one script of flow/, run in its own session with the
# checkpoint of the stage before it.
PNR_ENV = env FLOW_DIR=flow SDC=$(SDC_FILE) TOP=$(DESIGN)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(PNR_ENV) NETLIST=$(BUILD)/1_synth.v REPORT=$(BUILD)/2_floorplan.rpt OUTPUT=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null
	cat $(BUILD)/2_floorplan.rpt | grep -v '^macro '

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(PNR_ENV) INPUT=$(BUILD)/2_floorplan.odb OUTPUT=$@ POWER_SOURCES=$(BUILD)/power_sources.toml \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/3_pdn.log flow/pdn.tcl > /dev/null

$(BUILD)/3_scan.odb: $(BUILD)/3_scan.inputs
	$(PNR_ENV) INPUT=$(BUILD)/3_pdn.odb OUTPUT=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/3_scan.log flow/scan_swap.tcl > /dev/null

$(BUILD)/4_gplace.odb: $(BUILD)/4_gplace.inputs
	$(PNR_ENV) INPUT=$(BUILD)/3_scan.odb OUTPUT=$@ \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/4_gplace.log flow/global_place.tcl > /dev/null

$(BUILD)/4_stitch.odb: $(BUILD)/4_stitch.inputs
	$(PNR_ENV) INPUT=$(BUILD)/4_gplace.odb OUTPUT=$@ SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/4_stitch.log flow/scan_stitch.tcl > /dev/null

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(PNR_ENV) INPUT=$(BUILD)/4_stitch.odb OUTPUT=$@ DEF=$(BUILD)/4_place.def \
	  REPORT=$(BUILD)/4_place.rpt FLOORPLAN_REPORT=$(BUILD)/2_floorplan.rpt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/4_place.log flow/place.tcl > /dev/null
	cat $(BUILD)/4_place.rpt

# TIMING BY MODE
# One session a mode, each reading the mode's own constraints.
MODES := func mbist shift

$(BUILD)/4_place_timing.rpt: $(BUILD)/4_place_timing.inputs
	for mode in $(MODES); do \
	  $(PNR_ENV) SDC=constraints/$$mode.sdc MODE=$$mode INPUT=$(BUILD)/4_place.odb \
	    REPORT=$(BUILD)/4_place_timing_$$mode.rpt \
	    $(PNR) $(PNR_FLAGS) -log $(BUILD)/4_place_timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(BUILD)/4_place_timing_$(mode).rpt) > $@
	grep -v '^  ' $@

# GLOBAL ROUTE
# The router's own table gives the overflow by layer.
$(BUILD)/5_groute.odb: $(BUILD)/5_groute.inputs
	$(PNR_ENV) INPUT=$(BUILD)/4_place.odb OUTPUT=$@ REPORT=$(BUILD)/5_groute.rpt \
	  CONGESTION=$(BUILD)/5_groute_congestion.rpt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/5_groute.log flow/global_route.tcl > /dev/null
	sed -n '/Final congestion report/,/^Total/p' $(BUILD)/5_groute.log >> $(BUILD)/5_groute.rpt
	cat $(BUILD)/5_groute.rpt

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV) openroad signoff; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done

# UNIT BENCHES
# Each entry is a file list and its bench top. The simulator exits non-zero
# on an error or a failed assertion, which fails the target.
UNIT_LOGS := $(dir $(BUILD))unit
unit-tests:
	@mkdir -p $(UNIT_LOGS)
	@status=0; \
	for entry in $(UNIT_BENCHES); do \
	  list=$${entry%%:*}; top=$${entry##*:}; \
	  if $(SIM) sim -f $$list --top $$top --seed 1 +seed=1 > $(UNIT_LOGS)/$$top.log 2>&1; then \
	    echo "unit bench $$top: pass"; \
	  else \
	    echo "unit bench $$top: FAIL"; tail -5 $(UNIT_LOGS)/$$top.log; status=1; \
	  fi; \
	done; \
	exit $$status

# SCAN SHIFT SIMULATION
# The bench is generated from the build's chain list and shifts every chain
# of a netlist through scan_in to scan_out. The netlist runs from X on the
# kit's cell models without timing. PLACED_NETLIST may name any later stage
# of the same build (6_final.v), and the logs are named after the stage.
PLACED_NETLIST ?= $(BUILD)/4_place.v
SCAN_CHAIN_LIST ?= $(BUILD)/scan_chains.txt
NETLIST_STAGE = $(basename $(notdir $(PLACED_NETLIST)))
SCAN_LOG = $(BUILD)/scan_sim_$(NETLIST_STAGE).log
SIM_THREADS := --threads $(THREADS) --build-threads $(THREADS)
.PHONY: simulations scan-sim xsim xsim-netlist bist-sim bist-faults
scan-sim: $(PLACED_NETLIST) $(SCAN_CHAIN_LIST)
	python3 scripts/scan_bench.py --chains $(SCAN_CHAIN_LIST) --out $(BUILD)/scan_tb.sv
	$(SIM) sim -f tools/kit_models.f $(PLACED_NETLIST) $(BUILD)/scan_tb.sv --top scan_tb $(SIM_THREADS) \
	  -nospecify --seed 1 > $(SCAN_LOG) 2>&1 \
	  || { grep -E '^chain|rror' $(SCAN_LOG) | head -60; exit 1; }
	grep -q '^scan shift: all' $(SCAN_LOG) || { tail -20 $(SCAN_LOG); exit 1; }
	grep -E '^(chain|scan shift)' $(SCAN_LOG)

# RESET X CHECK
# Four-state run of the RTL, and of a netlist, from reset with idle inputs.
# Every control output must be 0 or 1 after the release.
XSIM_LOGS := $(dir $(BUILD))xsim
xsim: $(SOURCES)/design.json
	@mkdir -p $(XSIM_LOGS)
	$(SIM) sim -f tools/kit_models.f $(RTL_FILES) tests/xsim/xsim_tb.sv --top xsim_tb $(SIM_THREADS) \
	  --seed 1 > $(XSIM_LOGS)/rtl.log 2>&1 || { tail -30 $(XSIM_LOGS)/rtl.log; exit 1; }
	grep '^xsim: ' $(XSIM_LOGS)/rtl.log || { tail -20 $(XSIM_LOGS)/rtl.log; exit 1; }

xsim-netlist: $(PLACED_NETLIST)
	@mkdir -p $(XSIM_LOGS)
	$(SIM) sim -f tools/kit_models.f $(PLACED_NETLIST) tests/xsim/xsim_tb.sv --top xsim_tb $(SIM_THREADS) \
	  -nospecify --seed 1 > $(XSIM_LOGS)/$(NETLIST_STAGE).log 2>&1 \
	  || { tail -30 $(XSIM_LOGS)/$(NETLIST_STAGE).log; exit 1; }
	grep '^xsim: ' $(XSIM_LOGS)/$(NETLIST_STAGE).log || { tail -20 $(XSIM_LOGS)/$(NETLIST_STAGE).log; exit 1; }

# MEMORY BIST ON THE FINAL NETLIST
# The top-level bench's bist_readout run starts one BIST run through the
# test data register on tck, with clk at its 130 MHz period and test_mode
# and scan_en low, and decodes the capture word a macro a line. The bench
# ends with $finish on a failure, which the simulator does not count as an
# error, so the verdict is read from its lines. The netlist is no
# prerequisite, because a copy of the build without the databases must not
# try to rebuild it.
FINAL_NETLIST ?= $(BUILD)/6_final.v
BENCH_FILES = $(patsubst tb/%,$(SOURCES)/tb/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("tb/bench.json"))["files"]))'))
BIST_PERIOD_NS := 7.692
BIST_MACROS := 24
BIST_LOG ?= $(BUILD)/bist/bist_sim.log
bist-sim: $(SOURCES)/design.json
	@test -f $(FINAL_NETLIST) || { echo "bist-sim: no netlist $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(dir $(BIST_LOG))
	@echo "bist-sim: $(FINAL_NETLIST)"
	@start=$$(date +%s); \
	  $(SIM) sim -f tools/kit_models.f $(FINAL_NETLIST) $(BENCH_FILES) --top spello_tb $(SIM_THREADS) -nospecify \
	    --seed 1 +test=bist_readout +period_ns=$(BIST_PERIOD_NS) > $(BIST_LOG) 2>&1; status=$$?; \
	  echo "bist-sim: simulator exit $$status after $$(( $$(date +%s) - start )) s, log $(BIST_LOG)"; \
	  grep '^bist_readout: capture' $(BIST_LOG); \
	  awk '/^bist_readout: bit / { printf "  bit %-3s %-6s %s\n", $$3, $$4, $$5 }' $(BIST_LOG); \
	  grep -E '^bist_readout: (no|only|[0-9]+ macros)' $(BIST_LOG); \
	  grep '^BENCH FAIL' $(BIST_LOG); \
	  passed=$$(grep -c '^bist_readout: bit [0-9]* [A-Z0-9]* pass$$' $(BIST_LOG)); \
	  if [ $$status -eq 0 ] && [ "$$passed" -eq $(BIST_MACROS) ] && [ "$$(tail -n 1 $(BIST_LOG))" = "BENCH PASS" ] \
	    && grep -q '^bist_readout: capture .*, done 1, refused 0, pass 1 ' $(BIST_LOG) \
	    && grep -qx 'bist_readout: no macro fails' $(BIST_LOG) && ! grep -q 'BENCH FAIL' $(BIST_LOG); then \
	    echo "bist-sim: pass, $$passed of $(BIST_MACROS) macros"; \
	  else \
	    echo "bist-sim: FAIL, $$passed of $(BIST_MACROS) macros pass"; tail -n 3 $(BIST_LOG); exit 1; \
	  fi

# PLANTED MEMORY FAULTS
# One read-data bit stuck in one macro of each master, in a copy of the
# final netlist. Each must end the BIST run with that macro's fail bit
# alone. Entries are name:instance:port:bit:stuck value.
BIST_FAULTS := \
  PRL:u_label.u_prev.u_macro:A:37:1 \
  EPL:u_extract.u_points.u_macro:A:5:0 \
  BOX1:u_label.u_box1.u_macro:B:31:1 \
  EQ:u_label.u_equiv.u_macro:A:0:0 \
  ACC7:u_hough.g_lane[7].u_lane.u_acc.u_macro:B:12:1
FAULT_DIR = $(BUILD)/faults
bist-faults:
	@test -f $(FINAL_NETLIST) || { echo "bist-faults: no netlist $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(FAULT_DIR)
	@set -f; status=0; \
	for entry in $(BIST_FAULTS); do \
	  IFS=:; set -- $$entry; unset IFS; \
	  python3 scripts/plant_sram_fault.py --netlist $(FINAL_NETLIST) --instance "$$2" --port $$3 --bit $$4 \
	    --stuck $$5 --out $(FAULT_DIR)/$$1.v || { echo "fault $$1: not planted"; status=1; continue; }; \
	  $(MAKE) --no-print-directory bist-sim FINAL_NETLIST=$(FAULT_DIR)/$$1.v BIST_LOG=$(FAULT_DIR)/$$1.log \
	    > $(FAULT_DIR)/$$1.out 2>&1 && { echo "fault $$1: BIST passed"; status=1; continue; }; \
	  failing=$$(grep -c '^bist_readout: bit [0-9]* [A-Z0-9]* FAIL$$' $(FAULT_DIR)/$$1.log); \
	  summary=$$(grep -E '^bist_readout: (no|only|[0-9]+ macros)' $(FAULT_DIR)/$$1.log); \
	  if [ "$$failing" -eq 1 ] && [ "$$summary" = "bist_readout: only $$1 fails" ] \
	    && grep -q "^bist_readout: bit [0-9]* $$1 FAIL$$" $(FAULT_DIR)/$$1.log \
	    && grep -q '^bist_readout: capture .*, done 1, refused 0, pass 0 ' $(FAULT_DIR)/$$1.log; then \
	    echo "fault $$1 ($$2 $$3_DOUT[$$4] stuck at $$5): caught, $$summary"; \
	  else \
	    echo "fault $$1 ($$2 $$3_DOUT[$$4] stuck at $$5): NOT caught alone, $$failing fail bits, $${summary:-no summary}"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# NETLIST OF A LAYOUT STAGE
# Written from the stage's database, without the physical-only cells.
$(BUILD)/%.v: $(BUILD)/%.odb flow/write_netlist.tcl flow/settings.tcl
	$(PNR_ENV) INPUT=$< NETLIST=$@.tmp \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/$*_netlist.log flow/write_netlist.tcl > /dev/null
	mv $@.tmp $@

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder and reads copies one folder below it. The
# scan outputs are taken off both designs, because the RTL ties them low.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_REFERENCE = $(EQUIV_DIR)/reference.v
EQUIV_BUDGET ?= 1800
EQUIV_LIBS = $(shell echo 'source flow/settings.tcl; puts [concat [list $$slow_lib] $$macro_slow_libs]' \
  | env FLOW_DIR=flow tclsh)

$(EQUIV_REFERENCE): $(BUILD)/1_synth.inputs
	@mkdir -p $(@D)
	$(SYNTH) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings -o $@.tmp $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	mv $@.tmp $@
	mv $@.tmp.boxes $@.boxes

define equivalence_check
	@test -d $(BUILD)/1_synth.stages || { echo "equiv: no stages of synthesis in $(BUILD)"; exit 1; }
	python3 tools/eqcheck/drop_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/netlist.v --port scan_out
	sed -e 's|@TOP@|$(DESIGN)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|" -e 's|,\]|]|' \
	  tools/eqcheck/job.yaml > $(EQUIV_DIR)/job.yaml
	rm -rf $(EQUIV_DIR)/eqcheck.work.* $(EQUIV_DIR)/report.json
	( cd $$(readlink -f $(BUILD)) && $(EQUIV) $(EQUIV_FLAGS) --config equiv/job.yaml > equiv/eqcheck.out 2>&1 ); \
	  status=$$?; grep -E 'Verdict|diagnosis' $(EQUIV_DIR)/eqcheck.out; \
	  test -f $(EQUIV_DIR)/report.json && python3 tools/eqcheck/summary.py $(EQUIV_DIR)/report.json; \
	  exit $$status
endef

# SPARE CELLS
# Placed ahead of the tree, so that it clocks the spare flops too.
$(BUILD)/4_spares.odb: $(BUILD)/4_spares.inputs
	$(PNR_ENV) INPUT=$(BUILD)/4_place.odb OUTPUT=$@ REPORT=$(BUILD)/4_spares.rpt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/4_spares.log flow/spares.tcl > /dev/null
	cat $(BUILD)/4_spares.rpt

# CLOCK TREES AND TIMING AFTER THEM
# The tree builder spends skew on timing unless a limit bounds it. Its slew
# aim at the register clock pins is 0.16 ns at the slow corner, in place of
# the 92.5 ps that it takes from the libraries (doc/floorplan.rst, Clock
# trees).
CLOCK_TREE_OPTIONS := -max_skew 0.2 -max_slew 0.15
$(BUILD)/5_cts.odb: $(BUILD)/5_cts.inputs
	$(PNR_ENV) INPUT=$(BUILD)/4_spares.odb OUTPUT=$@ REPORT=$(BUILD)/5_cts.rpt CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)" \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/5_cts.log flow/clock_tree.tcl > /dev/null
	grep -v '^  ' $(BUILD)/5_cts.rpt

$(BUILD)/5_cts_timing.rpt: $(BUILD)/5_cts_timing.inputs
	for mode in $(MODES); do \
	  $(PNR_ENV) SDC=constraints/$$mode.sdc MODE=$$mode CLOCK_TREE=1 INPUT=$(BUILD)/5_cts.odb \
	    REPORT=$(BUILD)/5_cts_timing_$$mode.rpt \
	    $(PNR) $(PNR_FLAGS) -log $(BUILD)/5_cts_timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(BUILD)/5_cts_timing_$(mode).rpt) > $@
	grep -v '^  ' $@

# GLOBAL ROUTE AND ANTENNAS, DECAP

$(BUILD)/5_grt.odb: $(BUILD)/5_grt.inputs
	$(PNR_ENV) INPUT=$(BUILD)/5_cts.odb OUTPUT=$@ REPORT=$(BUILD)/5_grt.rpt \
	  CONGESTION=$(BUILD)/5_grt_congestion.rpt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/5_grt.log flow/route_global.tcl > /dev/null
	sed -n '/Final congestion report/,/^Total/p' $(BUILD)/5_grt.log | head -10 >> $(BUILD)/5_grt.rpt
	cat $(BUILD)/5_grt.rpt

$(BUILD)/5_decap.odb: $(BUILD)/5_decap.inputs
	$(PNR_ENV) INPUT=$(BUILD)/5_grt.odb OUTPUT=$@ REPORT=$(BUILD)/5_decap.rpt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/5_decap.log flow/decap.tcl > /dev/null
	cat $(BUILD)/5_decap.rpt

# DETAILED ROUTE
# The router's result depends on its thread count, so it runs on a fixed
# number of threads whatever THREADS is. The time limit ends a route that
# does not converge, with its violations left in the report.
ROUTE_THREADS := 8
ROUTE_OPTIONS := -droute_time_limit 5400
$(BUILD)/5_route.odb: $(BUILD)/5_route.inputs
	$(PNR_ENV) INPUT=$(BUILD)/5_decap.odb OUTPUT=$@ DEF=$(BUILD)/5_route.def REPORT=$(BUILD)/5_route.rpt \
	  DRC=$(BUILD)/5_route_drc.rpt SPEF=$(BUILD)/5_route.spef ROUTE_OPTIONS="$(ROUTE_OPTIONS)" \
	  $(PNR) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/5_route.log flow/route_detail.tcl > /dev/null
	grep -v '^unrouted ' $(BUILD)/5_route.rpt

$(BUILD)/5_route_timing.rpt: $(BUILD)/5_route_timing.inputs
	for mode in $(MODES); do \
	  $(PNR_ENV) SDC=constraints/$$mode.sdc MODE=$$mode CLOCK_TREE=1 PARASITICS=spef SPEF=$(BUILD)/5_route.spef \
	    INPUT=$(BUILD)/5_route.odb REPORT=$(BUILD)/5_route_timing_$$mode.rpt \
	    $(PNR) $(PNR_FLAGS) -log $(BUILD)/5_route_timing_$$mode.log flow/timing.tcl > /dev/null || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(BUILD)/5_route_timing_$(mode).rpt) > $@
	grep -v '^  ' $@

# CLOCK BALANCE ON THE ROUTES
$(BUILD)/5_clock.odb: $(BUILD)/5_clock.inputs
	$(PNR_ENV) INPUT=$(BUILD)/5_route.odb SPEF=$(BUILD)/5_route_slow.spef SPEF_OUT=$(BUILD)/5_clock.spef \
	  OUTPUT=$@ REPORT=$(BUILD)/5_clock.rpt \
	  DRC=$(BUILD)/5_clock_drc.rpt ROUTE_OPTIONS="$(ROUTE_OPTIONS)" \
	  $(PNR) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/5_clock.log flow/clock_balance.tcl > /dev/null
	cat $(BUILD)/5_clock.rpt

# ECO AND FINAL DATABASE
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.inputs
	$(PNR_ENV) INPUT=$(BUILD)/5_clock.odb OUTPUT=$@ REPORT=$(BUILD)/6_eco.rpt DRC=$(BUILD)/6_eco_drc.rpt \
	  SPEF=$(BUILD)/6_eco.spef ROUTE_OPTIONS="$(ROUTE_OPTIONS)" \
	  $(PNR) -exit -no_init -threads $(ROUTE_THREADS) -log $(BUILD)/6_eco.log flow/eco.tcl > /dev/null
	cat $(BUILD)/6_eco.rpt

$(BUILD)/6_final.odb: $(BUILD)/6_final.inputs
	$(PNR_ENV) INPUT=$(BUILD)/6_eco.odb OUTPUT=$@ DEF=$(BUILD)/6_final.def NETLIST=$(BUILD)/6_final.v \
	  REPORT=$(BUILD)/6_final.rpt DRC=$(BUILD)/6_final_drc.rpt \
	  $(PNR) $(PNR_FLAGS) -log $(BUILD)/6_final.log flow/final.tcl > /dev/null
	cat $(BUILD)/6_final.rpt

# HAND-OFF VIEWS
# One session a view. The timing models read copies of the constraints
# without the input drivers, from a folder of their own, because the mode
# files source the shared one by its path under constraints/. The arguments
# are the final database without its extension and the views folder.
CORNERS := slow typ fast

define write_views
	mkdir -p $(2)/model/constraints
	for file in $(SDC_FILES); do sed '/set_driving_cell/d' $$file > $(2)/model/$$file; done
	cp $(1).gds $(2)/$(DESIGN).gds
	env VIEW=abstract OUTPUT=$(2)/$(DESIGN).lef FLOW_DIR=flow TOP=$(DESIGN) INPUT=$(1).odb \
	  $(PNR) $(PNR_FLAGS) -log $(2)/abstract.log flow/views.tcl > /dev/null
	env VIEW=netlist OUTPUT=$(2)/$(DESIGN).v FLOW_DIR=flow TOP=$(DESIGN) INPUT=$(1).odb \
	  $(PNR) $(PNR_FLAGS) -log $(2)/netlist.log flow/views.tcl > /dev/null
	for corner in $(CORNERS); do \
	  env VIEW=spef CORNER=$$corner OUTPUT=$(2)/$(DESIGN)_$$corner.spef FLOW_DIR=flow TOP=$(DESIGN) INPUT=$(1).odb \
	    $(PNR) $(PNR_FLAGS) -log $(2)/spef_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	  ( cd $(2)/model && env VIEW=liberty CORNER=$$corner SDC=constraints/func.sdc \
	    SPEF=$(abspath $(2))/$(DESIGN)_$$corner.spef \
	    FLOW_DIR=$(CURDIR)/flow TOP=$(DESIGN) INPUT=$(abspath $(1)).odb \
	    OUTPUT=$(abspath $(2))/$(DESIGN)_$$corner.lib \
	    $(PNR) $(PNR_FLAGS) -log $(abspath $(2))/liberty_$$corner.log $(CURDIR)/flow/views.tcl > /dev/null ) || exit 1; \
	done
	for mode in $(MODES); do \
	  env VIEW=sdc SDC=constraints/$$mode.sdc OUTPUT=$(2)/$(DESIGN)_$$mode.sdc FLOW_DIR=flow TOP=$(DESIGN) INPUT=$(1).odb \
	    $(PNR) $(PNR_FLAGS) -log $(2)/sdc_$$mode.log flow/views.tcl > /dev/null || exit 1; \
	done
	ls $(2) > $(2)/views.done
endef

$(VIEWS)/views.done: $(VIEWS)/views.inputs
	$(call write_views,$(BUILD)/6_final,$(VIEWS))

# ONE BENCH RUN ON A NETLIST
# Any run of the top-level bench on a netlist, from X without timing, for
# example a new run on the final netlist. The run's
# verdict is its last line.
BENCH_TEST ?= registers
BENCH_LOG ?= $(dir $(FINAL_NETLIST))bench_$(BENCH_TEST).log
.PHONY: netlist-bench
netlist-bench:
	@test -f $(FINAL_NETLIST) || { echo "netlist-bench: no netlist $(FINAL_NETLIST)"; exit 1; }
	@$(SIM) sim -f tools/kit_models.f $(FINAL_NETLIST) $(BENCH_FILES) --top spello_tb $(SIM_THREADS) -nospecify \
	  --seed 1 +test=$(BENCH_TEST) +period_ns=$(BIST_PERIOD_NS) > $(BENCH_LOG) 2>&1; status=$$?; \
	  grep -m 5 -E 'ERROR|BENCH FAIL' $(BENCH_LOG); \
	  echo "netlist-bench $(BENCH_TEST) on $(FINAL_NETLIST): simulator exit $$status, last line: $$(tail -n 1 $(BENCH_LOG))"; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_LOG))" = "BENCH PASS" ]

# SPELLO-PLD
DESIGN := spello
LANES ?= 12
THREADS ?= 4
BUILD ?= build/$(DESIGN)
VIEWS ?= $(dir $(BUILD))views

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# SOURCES
# rtl/, tb/ and the model are kept as frozen at RTL freeze. Every later
# change is a patch in eco/, applied to copies in the build folder, and the
# flow, the proofs and the benches read the copies.
PATCHES := $(sort $(wildcard eco/*.patch))
SOURCES ?= build/eco/src
FROZEN_RTL := rtl/spello_pkg.sv $(filter-out rtl/spello_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PATCHED_RTL := $(patsubst rtl/%,$(SOURCES)/rtl/%,$(FROZEN_RTL))
RTL_FILES ?= $(PATCHED_RTL)
SDC_FILE ?= constraints/func.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
SDC_HELPER_DIR ?= /opt/signoff

.PHONY: all synth floorplan pdn scan place timing groute check picture ci-flow FORCE
.PHONY: cts cts-timing spares grt decap route route-timing clock-balance eco final gds views check-layout
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/4_place.odb
timing: $(BUILD)/4_place_timing.rpt
groute: $(BUILD)/5_groute.odb
cts: $(BUILD)/5_cts.odb
cts-timing: $(BUILD)/5_cts_timing.rpt
spares: $(BUILD)/4_spares.odb
grt: $(BUILD)/5_grt.odb
decap: $(BUILD)/5_decap.odb
route: $(BUILD)/5_route.odb
route-timing: $(BUILD)/5_route_timing.rpt
clock-balance: $(BUILD)/5_clock.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# CLOCK TREE REPORT
# Cells, sinks, levels, latency and skew of each clock at the slow corner,
# from the tree's database on placement estimates. A routed database is read
# with its SPEF (CLOCK_REPORT_INPUT=$(BUILD)/6_final.odb
# CLOCK_REPORT_SPEF=$(BUILD)/6_eco_slow.spef, the ECO's extraction at the
# slow corner's capacitance, as sign-off reads it).
CLOCK_REPORT_INPUT ?= $(BUILD)/5_cts.odb
CLOCK_REPORT_SPEF ?=
CLOCK_REPORT ?= $(basename $(CLOCK_REPORT_INPUT))_clocks.rpt
.PHONY: clock-report
clock-report: $(CLOCK_REPORT_INPUT)
	rm -f $(CLOCK_REPORT)
	$(PNR_ENV) INPUT=$< SPEF=$(CLOCK_REPORT_SPEF) REPORT=$(CLOCK_REPORT) \
	  $(PNR) $(PNR_FLAGS) -log $(basename $(CLOCK_REPORT)).log scripts/clock_report.tcl > /dev/null \
	  || { grep -E '^Error' $(basename $(CLOCK_REPORT)).log; exit 1; }
	cat $(CLOCK_REPORT)

$(SOURCES)/design.json: design.json $(PATCHES) $(FROZEN_RTL) $(wildcard tb/*) $(wildcard model/*.py) \
  scripts/eco_sources.py
	python3 scripts/eco_sources.py --design design.json --patches $(PATCHES) --out $(SOURCES)

$(PATCHED_RTL): $(SOURCES)/design.json ;

.PHONY: sources
sources: $(SOURCES)/design.json

# STAGE INPUTS
# A stage reruns only when the content of its inputs changes: each
# .inputs file holds their checksums and is rewritten only when one differs.
define checksum
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_synth.inputs: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v $(SDC_FILES) flow/floorplan.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/3_scan.inputs: $(BUILD)/3_pdn.odb flow/scan_swap.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/4_gplace.inputs: $(BUILD)/3_scan.odb $(SDC_FILES) flow/global_place.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/4_stitch.inputs: $(BUILD)/4_gplace.odb flow/scan_stitch.tcl flow/buffer_tree.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/4_place.inputs: $(BUILD)/4_stitch.odb $(SDC_FILES) flow/place.tcl flow/buffer_tree.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/4_place_timing.inputs: $(BUILD)/4_place.odb $(SDC_FILES) flow/timing.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_groute.inputs: $(BUILD)/4_place.odb $(SDC_FILES) flow/global_route.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/4_spares.inputs: $(BUILD)/4_place.odb flow/spares.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_cts.inputs: $(BUILD)/4_spares.odb $(SDC_FILES) flow/clock_tree.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_cts_timing.inputs: $(BUILD)/5_cts.odb $(SDC_FILES) flow/timing.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_grt.inputs: $(BUILD)/5_cts.odb $(SDC_FILES) flow/route_global.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_decap.inputs: $(BUILD)/5_grt.odb flow/decap.tcl flow/row_fill.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_route.inputs: $(BUILD)/5_decap.odb $(SDC_FILES) flow/route_detail.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_route_timing.inputs: $(BUILD)/5_route.odb $(SDC_FILES) flow/timing.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/5_clock.inputs: $(BUILD)/5_route.odb $(SDC_FILES) flow/clock_balance.tcl flow/row_fill.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/6_eco.inputs: $(BUILD)/5_clock.odb $(SDC_FILES) flow/eco.tcl flow/row_fill.tcl flow/settings.tcl FORCE
	$(checksum)
$(BUILD)/6_final.inputs: $(BUILD)/6_eco.odb flow/final.tcl flow/settings.tcl FORCE
	$(checksum)
$(VIEWS)/views.inputs: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(SDC_FILES) flow/views.tcl flow/settings.tcl FORCE
	$(checksum)

include tools/tools.mk

# GDS
# The routed DEF is streamed with the kit's cell and SRAM layouts, and metal
# fill is added to the GDS alone. The chip grid's TopMetal2 straps cross the
# block at the supply taps, so fill keeps clear of them there.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
MACROS := $(shell sed -n '/^set macro_masters {/,/^}/p' flow/settings.tcl | grep -o 'RM_[A-Za-z0-9_]*')
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
FILL_JOBS ?= 4

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py flow/fill_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(BUILD)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --gds $(CELL_GDS) --map $(LAYER_MAP) --out $(BUILD)/6_merged.gds > $(BUILD)/6_gds.log 2>&1 \
	  || { grep -v 'No mapping for purpose' $(BUILD)/6_gds.log; exit 1; }
	$(KLAYOUT_PYTHON) flow/fill_gds.py --gds $(BUILD)/6_merged.gds --out $(BUILD)/6_filled.gds --jobs $(FILL_JOBS) \
	  --straps $(BUILD)/power_sources.toml
	mv $(BUILD)/6_filled.gds $@
	rm -f $(BUILD)/6_merged.gds

# LAYOUT CHECKS
# Spare groups and decap on the final DEF, and the layer densities of the
# filled GDS.
CHECK_SPARES = python3 scripts/check_spares.py --lef $(CELL_LEFS) --settings flow/settings.tcl
CHECK_DECAP = python3 scripts/check_decap.py --lef $(CELL_LEFS) --settings flow/settings.tcl
CHECK_ROUTE = python3 scripts/check_route.py --report $(BUILD)/6_final.rpt --drc $(BUILD)/6_final_drc.rpt \
  --timing $(BUILD)/6_eco.rpt --pending signoff/pending
CHECK_WELL_GAP = $(KLAYOUT_PYTHON) scripts/check_well_gap.py --lef $(CELL_LEFS) --gds $(CELL_GDS)
CHECK_CURRENT = python3 scripts/check_current.py --lef $(TECH_LEF) $(filter $(KIT)/sg13g2_sram/%,$(CELL_LEFS))

check-layout: $(BUILD)/6_final.gds
	$(CHECK_SPARES) --def $(BUILD)/6_final.def
	$(CHECK_DECAP) --def $(BUILD)/6_final.def
	$(CHECK_WELL_GAP) --def $(BUILD)/6_final.def
	$(KLAYOUT_PYTHON) scripts/check_density.py --gds $(BUILD)/6_final.gds --jobs $(FILL_JOBS)

# HAND-OFF VIEWS
views: $(VIEWS)/views.done

# INTEGRATOR READ-IN
# The views as the chip integrator reads them, in one OpenROAD session at a
# time: the chip with the block on its LEF and Liberty, the final netlist on
# its SPEF, the model and the flat block on the same port constraints, then
# the GDS against the LEF and the pin table of the docs against the LEF.
# Every part runs even when an earlier one fails, and the target fails if
# any did. The views are read as they are, without a rule to rebuild them.
INTEGRATOR_CORNERS ?= slow typ fast
INTEGRATOR_TOLERANCE ?= 0.040
INTEGRATOR_WORK ?= $(dir $(BUILD))integrator
INTEGRATOR_CASES := tests/cases/integrator
INTEGRATOR_DEF ?= $(BUILD)/6_final.def
INTEGRATOR_VIEWS ?= $(VIEWS)
READIN = env FLOW_DIR=flow TOP=$(DESIGN) CASES=$(INTEGRATOR_CASES) BLOCK_DEF=$(INTEGRATOR_DEF) \
  TOLERANCE=$(INTEGRATOR_TOLERANCE)
READIN_RUN = openroad -exit -no_init scripts/integrator_readin.tcl
VERDICTS = grep -E '^[a-z][a-zA-Z0-9 ]*: +(PASS|FAIL)'
READIN_SESSIONS := chip netlist model block

.PHONY: integrator integrator-damaged-case pins-doc
# Each corner is read in a work folder of its own, the corners side by side.
integrator:
	@mkdir -p $(INTEGRATOR_WORK)
	@status=0; start=$$(date +%s); \
	  for corner in $(INTEGRATOR_CORNERS); do \
	    work=$(INTEGRATOR_WORK)/$$corner; mkdir -p $$work; rm -f $$work/ports_model.txt $$work/*.log; \
	    ( for session in $(READIN_SESSIONS); do \
	        $(READIN) VIEWS=$(INTEGRATOR_VIEWS) SESSION=$$session CORNER=$$corner WORK=$$work PORTS_FILE=$$work/ports_model.txt \
	          $(READIN_RUN) > $$work/$$session.log 2>&1; \
	      done ) & \
	  done; wait; \
	  for corner in $(INTEGRATOR_CORNERS); do \
	    work=$(INTEGRATOR_WORK)/$$corner; echo "== $$corner corner"; \
	    for session in $(READIN_SESSIONS); do \
	      $(VERDICTS) $$work/$$session.log; \
	      grep -q "^readin $$session: PASS" $$work/$$session.log \
	        || { echo "readin $$session at the $$corner corner: see $$work/$$session.log"; status=1; }; \
	    done; \
	  done; \
	  $(KLAYOUT_PYTHON) scripts/integrator_gds.py --gds $(INTEGRATOR_VIEWS)/$(DESIGN).gds --lef $(INTEGRATOR_VIEWS)/$(DESIGN).lef \
	    --map $(LAYER_MAP) --top $(DESIGN) || status=1; \
	  python3 scripts/lef_pins.py --lef $(INTEGRATOR_VIEWS)/$(DESIGN).lef --macro $(DESIGN) --out doc/generated/pins.rst \
	    --check || status=1; \
	  echo "make integrator: exit $$status, $$(( $$(date +%s) - $$start )) s"; exit $$status

# The pin table of the docs, from the LEF abstract.
pins-doc:
	python3 scripts/lef_pins.py --lef $(VIEWS)/$(DESIGN).lef --macro $(DESIGN) --out doc/generated/pins.rst

# The read-in and the GDS check must fail on views whose LEF lacks a pin
# that the Liberty and the GDS have, and name that pin.
DAMAGED_PIN := reg_irq
DAMAGED_VIEWS = $(INTEGRATOR_WORK)/damaged
integrator-damaged-case:
	@rm -rf $(DAMAGED_VIEWS) && mkdir -p $(INTEGRATOR_WORK)/damaged_readin
	@python3 $(INTEGRATOR_CASES)/damage_lef.py --views $(VIEWS) --top $(DESIGN) --pin $(DAMAGED_PIN) --out $(DAMAGED_VIEWS)
	@out=$$($(READIN) VIEWS=$(DAMAGED_VIEWS) SESSION=chip CORNER=slow WORK=$(INTEGRATOR_WORK)/damaged_readin \
	  PORTS_FILE=$(INTEGRATOR_WORK)/damaged_readin/ports_model.txt $(READIN_RUN) 2>&1); status=$$?; \
	  echo "$$out" | $(VERDICTS); \
	  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q '^liberty pins: *FAIL, .*in the Liberty, not the LEF: $(DAMAGED_PIN)$$'; then \
	    echo "integrator-damaged-case: the read-in did not fail on the damaged LEF as it should"; exit 1; fi
	@out=$$($(KLAYOUT_PYTHON) scripts/integrator_gds.py --gds $(DAMAGED_VIEWS)/$(DESIGN).gds \
	  --lef $(DAMAGED_VIEWS)/$(DESIGN).lef --map $(LAYER_MAP) --top $(DESIGN) 2>&1); status=$$?; echo "$$out"; \
	  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q '^gds signal labels: *FAIL, .*labels of no LEF pin: $(DAMAGED_PIN)$$'; then \
	    echo "integrator-damaged-case: the GDS check did not fail on the damaged LEF as it should"; exit 1; fi
	@echo "integrator-damaged-case: the read-in and the GDS check fail on a LEF without $(DAMAGED_PIN)"

# CHECKS AND PICTURE
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(BUILD)/4_place.def \
  --chains $(BUILD)/scan_chains.txt --settings flow/settings.tcl

check: $(BUILD)/4_place.odb
	$(CHECK_FLOORPLAN)

picture: $(BUILD)/4_place.png $(BUILD)/6_final.png
$(BUILD)/4_place.png: $(BUILD)/4_place.odb scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow DEF=$(BUILD)/4_place.def IMAGE=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/4_place_picture.log 2>&1

# The routed picture shows the Metal4 and Metal5 signal routes.
$(BUILD)/6_final.png: $(BUILD)/6_final.odb scripts/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=flow DEF=$(BUILD)/6_final.def IMAGE=$@ LAYERS="Metal4 Metal5" \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(BUILD)/6_final_picture.log 2>&1

# CONTINUOUS INTEGRATION
# The whole flow at full size through detailed route and its ECO, then the
# early sign-off of the constraints on the stitched and placed DEF, the
# floorplan check, and the checks of the route, the spare cells and the
# decap on the final DEF. An unrouted net fails the route check, and so do
# a router violation or a negative slack after the ECO that signoff/pending
# does not list. The final netlist, the last of this flow, is then proved
# equal to the RTL.
CI_START := $(shell date +%s)
ci-flow: $(BUILD)/4_place_timing.rpt $(BUILD)/5_groute.odb $(BUILD)/5_cts_timing.rpt $(BUILD)/6_final.odb
	signoff run signoff/spello.toml --early $(BUILD)/4_place.def --out $(dir $(BUILD))signoff/early
	$(CHECK_FLOORPLAN)
	$(CHECK_ROUTE)
	$(CHECK_SPARES) --def $(BUILD)/6_final.def
	$(CHECK_DECAP) --def $(BUILD)/6_final.def
	$(CHECK_WELL_GAP) --def $(BUILD)/6_final.def
	tail -n +2 signoff/power_sources.toml | cmp - $(BUILD)/power_sources.toml
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/6_final.v
	@echo "ci-flow: $$(( $$(date +%s) - $(CI_START) )) s"

# WHOLE SIGN-OFF
# Every stage from the committed files to the filled GDS and the hand-off
# views, the own checks and simulations, the proof of the final netlist, the
# scan shift, reset check and memory BIST on it with the planted faults, the
# integrator's read-in of the views, and then the whole sign-off run, whose
# supply currents the current-density check reads. Every part runs even when
# an earlier one fails, and the target fails if any did. It runs outside CI.
SIGNOFF_OUT ?= $(dir $(BUILD))signoff/whole
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: $(BUILD)/6_final.gds views
	status=0; \
	  $(MAKE) -k check check-layout simulations || status=1; \
	  $(MAKE) equiv EQUIV_NETLIST=$(BUILD)/6_final.v || status=1; \
	  $(MAKE) -k scan-sim xsim-netlist PLACED_NETLIST=$(BUILD)/6_final.v || status=1; \
	  $(MAKE) -k bist-sim bist-faults || status=1; \
	  $(MAKE) -k integrator integrator-damaged-case || status=1; \
	  mkdir -p $(dir $(SIGNOFF_OUT)); \
	  signoff run signoff/spello.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	  $(CHECK_CURRENT) --def $(BUILD)/6_final.def --currents $(SIGNOFF_OUT)/ir || status=1; \
	  echo "make signoff: exit $$status"; exit $$status

# TESTS
# The README's test command: the design description, the model's own checks
# (the frozen and the patched copy) and its committed cases, the unit
# benches of the frozen units, and the sign-off checks of the patched design
# and top-level bench.
UNIT_BENCHES := \
  tests/unit/infra/sram_tb.f:sram_tb \
  tests/unit/infra/reg_port_tb.f:reg_port_tb \
  tests/unit/infra/mbist_tb.f:mbist_tb \
  tests/unit/edge_unit/edge_unit_tb.f:edge_unit_tb \
  tests/unit/labeler/labeler.f:labeler_tb \
  tests/unit/candidate_filter/candidate_filter_tb.f:candidate_filter_tb \
  tests/unit/fetch_unit/fetch_unit.f:fetch_unit_tb \
  tests/unit/edge_extractor/edge_extractor.f:edge_extractor_tb \
  tests/unit/hough/hough.f:hough_tb \
  tests/unit/warp/warp.f:warp_tb

SIGNOFF_TEST_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test unit-tests current-check-case route-check-case well-gap-case
test: unit-tests current-check-case route-check-case well-gap-case $(SOURCES)/design.json
	python3 scripts/design_json.py --check
	python3 model/test_model.py
	cd $(SOURCES) && python3 model/test_model.py
	python3 model/make_cases.py --check
	signoff run signoff/spello.toml --only $(SIGNOFF_TEST_CHECKS) --out $(dir $(BUILD))signoff/test

# The current-density check must fail on its bad case, a rail that carries
# more than the allowed density, and for that reason alone.
CURRENT_CASE := tests/cases/current
current-check-case:
	@out=$$(python3 scripts/check_current.py --currents $(CURRENT_CASE) --def $(CURRENT_CASE)/case.def \
	  --lef $(CURRENT_CASE)/tech.lef); status=$$?; echo "$$out"; \
	  if [ $$status -ne 1 ] || echo "$$out" | grep -q '^error:' \
	    || [ "$$(echo "$$out" | tail -n 1)" != "current density: 1 layers over" ]; then \
	    echo "current-check-case: the check did not fail on its bad case as it should"; exit 1; fi
	@echo "current-check-case: the check fails on its bad case"

# The well-gap check must fail on its bad case, a tie cell 1.68 um of
# PWell from an SRAM's side edge.
WELL_GAP_CASE := tests/cases/well_gap
well-gap-case:
	@out=$$($(KLAYOUT_PYTHON) scripts/check_well_gap.py --def $(WELL_GAP_CASE)/case.def \
	  --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds); \
	  status=$$?; echo "$$out"; \
	  if [ $$status -ne 1 ] || ! echo "$$out" | grep -q '^error: 1 cells closer than 1.8 um, first tie_near'; then \
	    echo "well-gap-case: the check did not fail on its bad case as it should"; exit 1; fi
	@echo "well-gap-case: the check fails on its bad case"

# The route check must fail on its bad case, a hold miss after the ECO
# that the case's empty pending list does not name.
ROUTE_CASE := tests/cases/route_check
route-check-case:
	@out=$$(python3 scripts/check_route.py --report $(ROUTE_CASE)/final.rpt --drc $(ROUTE_CASE)/final_drc.rpt \
	  --timing $(ROUTE_CASE)/eco.rpt --pending $(ROUTE_CASE)/pending); status=$$?; echo "$$out"; \
	  if [ $$status -ne 1 ] || [ "$$(echo "$$out" | tail -n 1)" != "route: FAIL, negative slack that signoff/pending does not list" ]; then \
	    echo "route-check-case: the check did not fail on its bad case as it should"; exit 1; fi
	@echo "route-check-case: the check fails on its bad case"

# OWN SIMULATIONS
# Scan shift and reset checks on the placed netlist and the RTL (tools/tools.mk).
simulations: scan-sim xsim xsim-netlist

# EQUIVALENCE
# The last netlist of the flow against the RTL (tools/tools.mk). It is the
# placed netlist until the flow routes, and EQUIV_NETLIST moves on with it.
EQUIV_NETLIST ?= $(BUILD)/4_place.v

.PHONY: equiv
equiv: $(EQUIV_NETLIST) $(EQUIV_REFERENCE) $(BUILD)/1_synth.v
	$(equivalence_check)

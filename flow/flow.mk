# Implementation flow on OpenROAD-flow-scripts

FLOW_THREADS ?= 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# From the clock tree on, the top may use the HB delay cells for hold, which
# *xp* bars: every other xp cell stays barred, by name where its suffix is
# shared with them. The top's input ports each needed about six BUFx2 of
# hold, packed beside the pins (runs/top_floorplan.rst).
TOP_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                AOI31xp67_ASAP7* OAI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* \
                SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS)

SLICE_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtr_slice/config.mk WORK_HOME=$(CURDIR)/build/mtr_slice
SLICE_RESULTS = build/mtr_slice/results/asap7/mtr_slice/base
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mtr_top/config.mk WORK_HOME=$(CURDIR)/build/mtr_top
TOP_RESULTS = build/mtr_top/results/asap7/mtr_top/base

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-cts slice-route slice-final slice-eco top-eco slice-views \
        top-synth top-floorplan top-place top-cts top-route top-final flow-check top-check

# Repair slice
# Synthesis maps to LVT and RVT only, so SLVT stays for timing repair.
slice-synth:
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE) *_ASAP7_75t_SL" synth
	cp -p $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_synth.v
	bash scripts/checks/fold_groups.sh $(SLICE_RESULTS)/1_synth.v

slice-floorplan: slice-synth
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

# Global placement alone ends in the flow checks on constraints, macros and supplies.
slice-global-place: slice-floorplan
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" 3_3_place_gp

slice-place: slice-floorplan
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

slice-cts: slice-place
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" cts

slice-route: slice-cts
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" route

slice-final: slice-route
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish

# Each level's ECO runs in its detailed route's session (POST_DETAIL_ROUTE_TCL
# in the level's config.mk). make slice-eco and make top-eco run the same
# rounds alone on a database that the router wrote, ECO_INPUT, into
# ECO_OUTPUT beside it.
ECO_INPUT ?= 5_2_route_drt.odb
ECO_OUTPUT ?= 5_2_route_eco.odb
slice-eco:
	test -f $(SLICE_RESULTS)/$(ECO_INPUT) || { echo "slice-eco: no $(ECO_INPUT) in $(SLICE_RESULTS)"; exit 1; }
	$(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/common/eco_run.tcl \
	  ECO_SCRIPT=$(CURDIR)/flow/mtr_slice/eco.tcl ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) RUN_LOG_NAME_STEM=5_2_route_eco run

top-eco:
	test -f $(TOP_RESULTS)/$(ECO_INPUT) || { echo "top-eco: no $(ECO_INPUT) in $(TOP_RESULTS)"; exit 1; }
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" RUN_SCRIPT=$(CURDIR)/flow/common/eco_run.tcl \
	  ECO_SCRIPT=$(CURDIR)/flow/mtr_top/eco.tcl ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) RUN_LOG_NAME_STEM=5_2_route_eco run

# Abstract and timing views of the slice for the top
# Each corner is written in a session of its own. They come from the routed
# database and its SPEF, or with SLICE_VIEW_STAGE=3_place from the placed one
# with estimated parasitics, which lets CI synthesize the top early.
SLICE_VIEWS = build/mtr_slice/views
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_SOURCE = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),slice-final,slice-place)

slice-views: $(SLICE_VIEW_SOURCE)
	$(MAKE) --no-print-directory $(SLICE_VIEWS)/mtr_slice.lef

$(SLICE_VIEWS)/mtr_slice.lef: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb flow/mtr_slice/views.tcl flow/mtr_slice/view_writer.tcl constraints/mtr_slice.sdc
	for corner in SS TT FF; do \
	  $(SLICE_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" VIEW_CORNER=$$corner VIEW_STAGE=$(SLICE_VIEW_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/mtr_slice/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

# Top
top-synth: slice-views
	$(TOP_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE) *_ASAP7_75t_SL" synth
	cp -p $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	$(TOP_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

top-place: top-floorplan
	$(TOP_FLOW) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

top-cts: top-place
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" cts

top-route: top-cts
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" route

top-final: top-route
	$(TOP_FLOW) DONT_USE_CELLS="$(TOP_DONT_USE)" finish

# Floorplan and scan targets of the placed slice
# The second run reads settings with known faults and must fail on them.
CHECK_FLOORPLAN = openroad -exit -no_splash -threads $(FLOW_THREADS) flow/check_floorplan.tcl

flow-check: slice-place
	CHECK_LEVEL=slice $(CHECK_FLOORPLAN)
	@echo "Checking that faulty settings fail"
	@mkdir -p build/flow
	@CHECK_LEVEL=slice CHECK_SETTINGS=tests/cases/slice_settings_bad.mk $(CHECK_FLOORPLAN) > build/flow/check_bad.log 2>&1; \
	  status=$$?; grep "^check " build/flow/check_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "routing_layers: FAIL" build/flow/check_bad.log && grep -q "scan_chains: FAIL" build/flow/check_bad.log; then \
	    echo "Faulty settings failed as expected"; \
	  else \
	    echo "Faulty settings were not caught"; exit 1; \
	  fi
	@echo "Checking that a turned SRAM fails"
	@SOURCE_RESULTS=$(SLICE_RESULTS) FAULTY_RESULTS=build/flow/orient_bad \
	  openroad -exit -no_splash tests/cases/slice_orient_bad.tcl > build/flow/orient_bad.log 2>&1
	@CHECK_LEVEL=slice CHECK_RESULTS=build/flow/orient_bad $(CHECK_FLOORPLAN) > build/flow/check_orient_bad.log 2>&1; \
	  status=$$?; grep "macro_orientation" build/flow/check_orient_bad.log; \
	  if [ $$status -ne 0 ] && grep -q "macro_orientation: FAIL" build/flow/check_orient_bad.log; then \
	    echo "The turned SRAM failed as expected"; \
	  else \
	    echo "The turned SRAM was not caught"; exit 1; \
	  fi

top-check: top-place
	CHECK_LEVEL=top $(CHECK_FLOORPLAN)

# Bump feed points for the top's drop analysis, as the [power] lines of
# signoff/mtr_top.toml
ir-sources: top-floorplan
	@mkdir -p build/flow
	@IR_DATABASE=$(TOP_RESULTS)/2_floorplan.odb IR_SOURCES_FILE=build/flow/ir_sources.toml \
	  openroad -exit -no_splash scripts/ir_sources.tcl | grep '^ir_sources'
	@cat build/flow/ir_sources.toml

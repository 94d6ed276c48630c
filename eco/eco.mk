# Rev B ECO on the routed Rev A databases

REVB_THREADS ?= 4
REVB_SLICE_WORK ?= build/mtr_slice
REVB_TOP_WORK ?= build/mtr_top
REVB_VIEWS ?= build/mtr_slice/views_revb
REVB_BUILD ?= build/revb
REVB_SLICE_RESULTS = $(REVB_SLICE_WORK)/results/asap7/mtr_slice/revb
REVB_TOP_RESULTS = $(REVB_TOP_WORK)/results/asap7/mtr_top/revb

# Repair settings, read by eco/revb_eco.tcl
# The hold margin covers the 8 ps or so by which sign-off, timing the fast corner
# alone, reads input-port hold paths worse than the two-corner ECO session does.
export REVB_HOLD_MARGIN ?= 10
export REVB_SLEW_TARGET ?= 90
export REVB_REPAIR_SLEW ?= 92
export REVB_ADDED_PERCENT ?= 1.9
export REVB_HOLD_RESERVE ?= 30
export REVB_REROUTE_ALL ?= 1

# Each level keeps its own cells barred, as in its Rev A flow: the top may
# use the HB delay cells for hold.
REVB_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_VARIANT=revb NUM_CORES=$(REVB_THREADS)
REVB_SLICE_FLOW = $(REVB_ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" DESIGN_CONFIG=$(CURDIR)/flow/mtr_slice/config.mk \
  WORK_HOME=$(abspath $(REVB_SLICE_WORK)) MTR_SDC=$(CURDIR)/eco/mtr_slice_revb.sdc
REVB_TOP_FLOW = $(REVB_ORFS) DONT_USE_CELLS="$(TOP_DONT_USE)" DESIGN_CONFIG=$(CURDIR)/flow/mtr_top/config.mk \
  WORK_HOME=$(abspath $(REVB_TOP_WORK)) MTR_SDC=$(CURDIR)/eco/mtr_top_revb.sdc \
  SLICE_VIEWS=$(abspath $(REVB_VIEWS)) ADDITIONAL_GDS=$(abspath $(REVB_SLICE_RESULTS))/6_final.gds

REVB_SOURCES = eco/revb_eco.tcl eco/revb_repair.tcl eco/revb_report.tcl flow/common/eco.tcl

.PHONY: revb-slice revb-slice-views revb-top revb-count revb-count-bad signoff-slice-revb signoff-top-revb

# Run the ECO on a copy of a level's Rev A results, then the final stage and
# the timing report on its extraction
# $(1) is the Rev A results folder, $(2) the Rev B one, $(3) the flow
define revb_eco
	mkdir -p $(2)
	cp -p $(1)/6_final.odb $(2)/reva_6_final.odb
	cp -p $(1)/6_final.spef $(2)/reva_6_final.spef
	cp -p $(1)/6_final.sdc $(2)/reva_6_final.sdc
	$(3) RUN_SCRIPT=$(CURDIR)/eco/revb_eco.tcl RUN_LOG_NAME_STEM=5_revb_eco run
	$(3) do-finish
	$(3) do-gds
	$(3) RUN_SCRIPT=$(CURDIR)/eco/revb_report.tcl RUN_LOG_NAME_STEM=6_revb_report run
endef

# Repair slice
revb-slice: slice-final
	$(MAKE) --no-print-directory $(REVB_SLICE_RESULTS)/6_final.gds

$(REVB_SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(REVB_SOURCES) eco/mtr_slice_revb.sdc
	$(call revb_eco,$(SLICE_RESULTS),$(REVB_SLICE_RESULTS),$(REVB_SLICE_FLOW))

# Slice views, one corner a session, from the Rev B constraints
revb-slice-views: revb-slice
	$(MAKE) --no-print-directory $(REVB_VIEWS)/mtr_slice.lef

$(REVB_VIEWS)/mtr_slice.lef: $(REVB_SLICE_RESULTS)/6_final.gds eco/views.tcl flow/mtr_slice/views.tcl flow/mtr_slice/view_writer.tcl eco/mtr_slice_revb.sdc
	for corner in SS TT FF; do \
	  $(REVB_SLICE_FLOW) VIEW_CORNER=$$corner VIEW_STAGE=6_final REVB_VIEWS=$(abspath $(REVB_VIEWS)) \
	    RUN_SCRIPT=$(CURDIR)/eco/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done

# Top, on the Rev B slice's views
# The top's database keeps the Rev A slice's abstract, so the Rev B slice
# must show the same pins.
revb-top: revb-slice-views top-final
	$(MAKE) --no-print-directory $(REVB_TOP_RESULTS)/6_final.gds

$(REVB_TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(REVB_VIEWS)/mtr_slice.lef $(REVB_SLICE_RESULTS)/6_final.gds $(REVB_SOURCES) eco/mtr_top_revb.sdc
	@pins() { sed -n '/^  PIN /,/^  END /p' "$$1"; }; \
	  if ! diff -q <(pins $(SLICE_VIEWS)/mtr_slice.lef) <(pins $(REVB_VIEWS)/mtr_slice.lef) > /dev/null; then \
	    echo "revb-top: the Rev B slice's pins differ from those in the top's Rev A database"; exit 1; \
	  fi
	$(call revb_eco,$(TOP_RESULTS),$(REVB_TOP_RESULTS),$(REVB_TOP_FLOW))

# Cells added and resized against Rev A, per level
REVB_COUNT_LEVELS ?= slice top
REVB_COUNT = openroad -exit -no_splash -threads 1 eco/revb_count.tcl

revb-count:
	@mkdir -p $(REVB_BUILD)
	@status=0; \
	for level in $(REVB_COUNT_LEVELS); do \
	  base=build/mtr_$$level/results/asap7/mtr_$$level/base/6_final.odb; \
	  eco=$(REVB_SLICE_RESULTS)/6_final.odb; \
	  [ $$level = top ] && eco=$(REVB_TOP_RESULTS)/6_final.odb; \
	  REVB_LEVEL=$$level REVB_BASE_DB=$$base REVB_ECO_DB=$$eco $(REVB_COUNT) > $(REVB_BUILD)/count_$$level.log 2>&1; \
	  code=$$?; \
	  grep "^check revb_count_$$level: " $(REVB_BUILD)/count_$$level.log || { tail -n 3 $(REVB_BUILD)/count_$$level.log; echo "check revb_count_$$level: FAIL cannot run (exit $$code)"; }; \
	  grep -q "^check revb_count_$$level: PASS " $(REVB_BUILD)/count_$$level.log && [ $$code -eq 0 ] || status=1; \
	done; \
	exit $$status

# The count must fail on copies of Rev A with 2.5% more cells, and with a
# macro moved and a cell removed
revb-count-bad:
	REVB_BUILD=$(REVB_BUILD) bash eco/revb_count_bad.sh

# Sign-off of Rev B
signoff-slice-revb: revb-slice-views
	signoff run signoff/mtr_slice_revb.toml --out build/signoff/mtr_slice_revb

signoff-top-revb: revb-top
	signoff run signoff/mtr_top_revb.toml --out build/signoff/mtr_top_revb

# Flat timing of Rev B: make flat-timing FLAT_REVISION=revb
# The levels' final netlists and parasitics come from the Rev B results, and
# the constraints are Rev B's.
FLAT_REVISION ?= reva
ifeq ($(FLAT_REVISION),revb)
TIMING_SLICE_RESULTS = $(REVB_SLICE_RESULTS)
TIMING_TOP_RESULTS = $(REVB_TOP_RESULTS)
FLAT_SDC = eco/mtr_$(FLAT_LEVEL)_revb.sdc
FLAT_OUT = $(TIMING_BUILD)/flat_$(FLAT_LEVEL)_revb
endif

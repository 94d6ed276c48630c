# Flat timing, clock reports and layout pictures

TIMING_BUILD = build/timing
TIMING_THREADS ?= 4
TIMING_SLICE_RESULTS = build/mtr_slice/results/asap7/mtr_slice/base
TIMING_TOP_RESULTS = build/mtr_top/results/asap7/mtr_top/base
TIMING_VIEWS = build/mtr_slice/views

# One setting of a level's flow, as OpenROAD-flow-scripts resolves it
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(TIMING_BUILD)/orfs \
  FLOW_VARIANT=base print-$(2) | sed -n 's/^$(2): //p')

# Flat Liberty: the top's own, with the slice's SRAMs in place of its views
flat_liberty = $(filter-out $(abspath $(TIMING_VIEWS))/%,$(call flow_setting,mtr_top,$(1))) \
  $(call flow_setting,mtr_slice,ADDITIONAL_LIBS)

.PHONY: flat-timing clock-report-slice clock-report-top layout-images timing-cases

# Flat timing
# FLAT_LEVEL=slice times the placed slice alone, with estimated parasitics
# and ideal clocks, to check the sessions before the top is routed.
FLAT_LEVEL ?= top
FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_OUT = $(TIMING_BUILD)/flat_$(FLAT_LEVEL)
ifeq ($(FLAT_LEVEL),slice)
FLAT_DESIGN = mtr_slice
FLAT_PLACED = $(TIMING_SLICE_RESULTS)/3_place.odb
FLAT_NETLISTS = $(FLAT_OUT)/placed/mtr_slice.v
FLAT_SPEF = $(FLAT_OUT)/placed/mtr_slice.spef
FLAT_BLOCKS =
FLAT_SDC = constraints/mtr_slice.sdc
FLAT_CLOCK_TREE = 0
else
FLAT_DESIGN = mtr_top
FLAT_PLACED =
FLAT_NETLISTS = $(TIMING_TOP_RESULTS)/6_final.v $(TIMING_SLICE_RESULTS)/6_final.v
FLAT_SPEF = $(TIMING_TOP_RESULTS)/6_final.spef
FLAT_BLOCKS = mtr_slice:$(TIMING_SLICE_RESULTS)/6_final.spef
FLAT_SDC = constraints/mtr_top.sdc
FLAT_CLOCK_TREE = 1
endif
FLAT_BLOCK_SPEF =

flat-timing:
	@test "$(FLAT_LEVEL)" = top || test "$(FLAT_LEVEL)" = slice || { echo "FLAT_LEVEL must be top or slice"; exit 1; }
	@TIMING_TOP=$(FLAT_DESIGN) TIMING_PLACED_DATABASE="$(FLAT_PLACED)" \
	TIMING_NETLISTS="$(FLAT_NETLISTS)" TIMING_SPEF="$(FLAT_SPEF)" \
	TIMING_BLOCKS="$(FLAT_BLOCKS)" TIMING_BLOCK_SPEF="$(FLAT_BLOCK_SPEF)" \
	TIMING_SDC="$(FLAT_SDC)" TIMING_CLOCK_TREE=$(FLAT_CLOCK_TREE) \
	TIMING_MODES="$(FLAT_MODES)" TIMING_CORNERS="$(FLAT_CORNERS)" \
	TIMING_LIBERTY_SS="$(call flat_liberty,SLOW_LIB_FILES)" TIMING_LIBERTY_FF="$(call flat_liberty,FAST_LIB_FILES)" \
	TIMING_SET_RC="$(call flow_setting,mtr_slice,SET_RC_TCL)" TIMING_THREADS=$(TIMING_THREADS) \
	bash scripts/flat_timing.sh $(FLAT_OUT)

# Clock reports
# The latest database after the clock tree, with its SPEF once routed
CLOCK_CORNERS = SS FF
CLOCK_SLICE_DATABASE = $(firstword $(wildcard $(TIMING_SLICE_RESULTS)/6_final.odb $(TIMING_SLICE_RESULTS)/4_cts.odb))
CLOCK_TOP_DATABASE = $(firstword $(wildcard $(TIMING_TOP_RESULTS)/6_final.odb $(TIMING_TOP_RESULTS)/4_cts.odb))
clock_spef = $(if $(filter %/6_final.odb,$(1)),$(wildcard $(1:.odb=.spef)))

# Run one session per corner of a level, on a database and constraints
define clock_report
	@test -n "$(2)" || { echo "clock_report: $(1) has no database after the clock tree"; exit 1; }
	@mkdir -p $(TIMING_BUILD)/clock
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  log=$(TIMING_BUILD)/clock/$(1)_$$corner.log; \
	  echo "Clock report of $(1) at $$corner, log $$log"; \
	  CLOCK_CORNER=$$corner CLOCK_DATABASE=$(2) CLOCK_SPEF="$(call clock_spef,$(2))" CLOCK_SDC=$(3) \
	  CLOCK_LIBERTY_SS="$(call flow_setting,$(1),SLOW_LIB_FILES)" \
	  CLOCK_LIBERTY_FF="$(call flow_setting,$(1),FAST_LIB_FILES)" \
	  CLOCK_SET_RC="$(call flow_setting,$(1),SET_RC_TCL)" \
	    openroad -exit -no_splash -threads $(TIMING_THREADS) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(Error|\[ERROR)' $$log | head -n 3; \
	  grep '^clock_report ' $$log || { echo "clock_report: no result at $$corner"; status=1; }; \
	done; \
	exit $$status
endef

clock-report-slice:
	$(call clock_report,mtr_slice,$(CLOCK_SLICE_DATABASE),constraints/mtr_slice.sdc)

clock-report-top:
	$(call clock_report,mtr_top,$(CLOCK_TOP_DATABASE),constraints/mtr_top.sdc)

# Layout pictures of each level
LAYOUT_STAGE ?= 6_final
LAYOUT_LEVELS ?= mtr_slice mtr_top

layout-images:
	@for level in $(LAYOUT_LEVELS); do \
	  python3 scripts/layout_image.py build/$$level/results/asap7/$$level/base/$(LAYOUT_STAGE).odb \
	    $(TIMING_BUILD)/images/$${level}_$(LAYOUT_STAGE).png || exit 1; \
	done

# Settings with known faults, each of which must fail for its own reason
timing-cases:
	@mkdir -p $(TIMING_BUILD)
	@status=0; \
	for case in tests/cases/timing_*.mk; do \
	  name=$$(basename $$case .mk); \
	  expected=$$(sed -n 's/^TIMING_EXPECT = //p' $$case); \
	  case $$name in \
	    timing_flat_*) target="flat-timing FLAT_LEVEL=slice";; \
	    *) target=clock-report-slice;; \
	  esac; \
	  echo "Running $$name, expecting: $$expected"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target TIMING_CASE=$$case TIMING_BUILD=$(TIMING_BUILD)/cases/$$name \
	       > $(TIMING_BUILD)/$$name.log 2>&1; then \
	    echo "$$name: passed, so the fault was not caught"; status=1; \
	  elif grep -Eq "$$expected" $(TIMING_BUILD)/$$name.log; then \
	    echo "$$name: failed as expected"; \
	  else \
	    echo "$$name: failed for another reason, see $(TIMING_BUILD)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Settings with a known fault, read last so that they override
ifdef TIMING_CASE
include $(TIMING_CASE)
endif

# Shared ASAP7 flow settings

export MTR_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MTR_ROOT := $(abspath $(MTR_FLOW)/..)

export PLATFORM = asap7

# RTL files named by a design description
design_files = $(if $(1),$(addprefix $(MTR_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))))

# Synthesis
# The stock adder map and the ABC pass inside synth give slower logic at this
# clock, so both are off.
export SYNTH_HDL_FRONTEND = slang
# The fold's loops run 128 x 64 times, past slang's default unroll limit.
export SYNTH_SLANG_ARGS = --unroll-limit=65536
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ASAP7_USE_VT = LVT RVT SLVT

# Timing corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Parasitics for the project's own timing scripts, with clock wires estimated
# on M5 or at a level's CLOCK_WIRE_RC. The flow itself reads
# LAYER_PARASITICS_FILE, which only the top sets (flow/mtr_top/config.mk): the
# slice's flow, and its routed run, use the platform's figures.
export SET_RC_TCL = $(MTR_FLOW)/common/set_rc.tcl

# Clock tree
# Port budgets follow the built tree, so the SDC is read again before repair.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(MTR_FLOW)/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MTR_FLOW)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 5

# Repair
# Repair signal slew to 120 ps against the 150 ps limit, because the routed
# wires came out slower than the estimates that the repairs see.
export SLEW_MARGIN = 20

# Routing
export FASTROUTE_TCL = $(MTR_FLOW)/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MTR_FLOW)/common/grt_layers.tcl

# ECO rounds on a routed database (flow/common/eco.tcl)
# Setup and hold margins, in ps. The clock nets' target sits under the 70 ps
# of the requirements, because the nets that an ECO makes are timed on
# placement estimates.
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
export ECO_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
export ECO_CLOCK_SLEW ?= 50
# The slice's slew round (flow/mtr_slice/eco.tcl): a register clock pin over
# the first or any other pin over the second, in ps at SS on the extracted
# wires, marks its net. 75 ps at SS is about 60 ps at TT on the slice's
# clock leaves; 145 ps keeps 5 ps under the 150 ps limit, which sign-off
# measures on the same extraction (worst 255.3 ps on slice-route-12 in both).
export ECO_CLOCK_PIN_SLEW ?= 75
export ECO_DATA_SLEW ?= 145
# A clock net whose slowest load is over this, in ps at SS on the extracted
# wires, against the 70 ps clock-net transition of the requirements, gets
# the fastest flavour on its driver, and a buffer only with
# ECO_CLOCK_NET_BUFFERS=1
export ECO_CLOCK_NET_SLEW ?= 65
export ECO_CLOCK_NET_BUFFERS ?= 0
# Each detailed route of a round stops after this many iterations, and the
# nets that its markers name are routed again, up to ECO_MARKER_PASSES times
# (flow/common/eco.tcl, eco_detailed_route)
export ECO_ROUTE_ITERATIONS ?= 10
export ECO_MARKER_PASSES ?= 6
# Wider rip-ups, off unless set (runs/slice_route.rst, slice-eco-5 and -6):
# a marker pass may run more iterations than the first route
# (ECO_PASS_ITERATIONS) and also free every wire within ECO_MARKER_WINDOW um
# of a marker; ECO_REROUTE_GUIDED=1 draws each routed net's guides from its
# wires and routes the whole level again.
export ECO_PASS_ITERATIONS ?=
export ECO_MARKER_WINDOW ?= 0
export ECO_REROUTE_GUIDED ?= 0

# Repair slice flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = mtr_slice
export DESIGN_NICKNAME = mtr_slice

# Synthesis
export VERILOG_FILES := $(call design_files,$(MTR_ROOT)/designs/mtr_slice.json)
export SDC_FILE = $(MTR_ROOT)/constraints/mtr_slice.sdc
export MTR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
# The outline holds the starting cells at 47% beside the six macros, under
# the specification's 13,000 um2 (doc/plan.rst, Sizes). Of three macro
# arrangements probed at global route, the row over a full-width strip needed
# the least wire (runs/slice_floorplan.rst).
export DIE_AREA = 0 0 109.998 116.1
# The core stands one row in from the north and south edges and four sites
# in from the others, so that the rails lie inside the die, reach the straps
# and make no supply pins of their own.
export CORE_AREA = 0.216 0.27 109.782 115.83
export POST_FLOORPLAN_TCL = $(MTR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MTR_FLOW)/mtr_slice/macros.tcl
export SLICE_ARRANGEMENT ?= row
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
# The macros are placed by script, and the macro placer only checks them
# against this halo.
export MACRO_PLACE_HALO = 1.08 1.08
export PDN_TCL = $(MTR_FLOW)/mtr_slice/pdn.tcl
# Pitch of the M5 strap pairs (um). Each pair stacks vias from the M2 rails
# through M3 and M4 at every rail it crosses, and those stacks take M3 and M4
# tracks in the logic strip.
export SLICE_M5_PITCH ?= 4.32

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(MTR_FLOW)/mtr_slice/io_placement.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(MTR_FLOW)/common/guard.tcl
# The fold's decode-and-merge cells keep a free site on either side
# (flow/common/padding.tcl), and the clock gates of more than 16 registers
# become ICGx3 (flow/mtr_slice/pre_detail_place.tcl).
export PRE_DETAIL_PLACE_TCL = $(MTR_FLOW)/mtr_slice/pre_detail_place.tcl
export PAD_MASTERS ?= AO32x1_ASAP7_75t_* AO22x1_ASAP7_75t_* OR4x1_ASAP7_75t_*
export PAD_SITES ?= 1
export SLICE_GATE_MASTER = ICGx3_ASAP7_75t_R
export SLICE_GATE_LOADS = 16

# Clock tree
# Split each clock net over 65 ps at SS on placement estimates after the
# tree (flow/common/post_cts.tcl), as at the top: the SRAM clock chains and
# one branch of slot 0's tree ran 68 to 152 um between buffers in
# slice-route-12 (runs/slice_route.rst).
export CLOCK_NET_SLEW = 65
# Clock gates further than this (um) from the subtree that they drive move
# beside it after the tree (flow/common/gate_follow.tcl)
export GATE_FOLLOW_DISTANCE = 8

# Routing
# More congestion iterations than the stock 30: the slice's route was still
# clearing its last overflow when the stock count ended.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ECO on the routed database (flow/mtr_slice/eco.tcl)
# It runs in the detailed route's session, after the router, so that
# 5_2_route.odb holds the mended route.
export POST_DETAIL_ROUTE_TCL = $(MTR_FLOW)/mtr_slice/eco.tcl
# Its slew round (ECO_SLEW_ROUND=1) mends the slow nets on free sites before
# the flavour round, but its detailed route did not converge in the strip
# (runs/slice_route.rst, slice-eco-4), so the flavour round runs alone.
export ECO_SLEW_ROUND ?= 0
# ECO_SLEW_FLAVOURS=1 gives each slow net's driver its fastest flavour
# before the flavour round, which changes no wire (eco_slew_flavours). On
# slice-route-12 it left 12 pins over 150 ps instead of 29, the worst as
# slow as before, and hold at FF 1.6 ps instead of 5.0 (runs/slice_route.rst,
# slice-eco-7), so it is off.
export ECO_SLEW_FLAVOURS ?= 0

# Top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk

export DESIGN_NAME = mtr_top
export DESIGN_NICKNAME = mtr_top
SLICE_VIEWS = $(MTR_ROOT)/build/mtr_slice/views
MASK_SRAM = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# Synthesis
# The slice is a hardened block, read from its own run's abstract and timing
# views. Its top file stays out, so that each instance resolves to the view.
export VERILOG_FILES := $(filter-out %/mtr_slice.sv,$(call design_files,$(MTR_ROOT)/design.json))
export SDC_FILE = $(MTR_ROOT)/constraints/mtr_top.sdc
export MTR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(SLICE_VIEWS)/mtr_slice.lef
# The file list carries the slice's RTL too, and its SRAM wrappers must
# elaborate, so the slice's SRAM Liberty is read as well.
export ADDITIONAL_LIBS = $(MASK_SRAM) $(SLICE_VIEWS)/mtr_slice_SS.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MASK_SRAM) $(SLICE_VIEWS)/mtr_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MASK_SRAM) $(SLICE_VIEWS)/mtr_slice_FF.lib
# The slice registers' mean clock insertion at SS, written with its views
export SLICE_CLOCK_INSERTION = $(shell cat $(SLICE_VIEWS)/mtr_slice_insertion_ps 2>/dev/null)

# Floorplan
# Two rows of the redrawn slice with a 40 um spine, and an east column wide
# enough for a roughly 3:2 outline (doc/plan.rst, Sizes).
# The core stands one row in from the north and south edges and four sites
# in from the others, so that the rails lie inside the die, reach the straps
# and make no supply pins of their own.
export DIE_AREA = 0 0 395.982 272.97
export CORE_AREA = 0.216 0.27 395.766 272.7
export POST_FLOORPLAN_TCL = $(MTR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MTR_FLOW)/mtr_top/macros.tcl
# The macros are placed by script, and the macro placer only checks them
# against this halo.
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(MTR_FLOW)/mtr_top/keepout.tcl
export PDN_TCL = $(MTR_FLOW)/mtr_top/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(MTR_FLOW)/mtr_top/io_placement.tcl
export PRE_RESIZE_TCL = $(MTR_FLOW)/mtr_top/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(MTR_FLOW)/mtr_top/pre_detail_place.tcl
# North and south pins on M7: the register port pins sit above the north-east
# slice, whose abstract blocks M1 to M6, and their wires run down over it.
export IO_PLACER_V = M7
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export SCAN_CHAINS = 9
export POST_GLOBAL_PLACE_TCL = $(MTR_FLOW)/common/guard.tcl
# Repair signal slew to 105 ps on estimates, not 120 ps, so that Rev B's
# 100 ps limit leaves its ECO few nets to buffer: on top-route-22 it spent
# its 2% of added cells with two output ports still over (revb-top-trial-5)
export SLEW_MARGIN = 30

# Clock tree
# The builder spread the top's registers over 245 ps at SS; each far clock
# leaf is moved towards the mean after the tree (flow/common/leaf_balance.tcl).
export LEAF_BALANCE = 1
# Each BUFx4 stage of its chains took 25.7 ps at SS on top-route-17's
# extracted wires; counted at 20 ps, the chains overshot.
export LEAF_STAGE_PS = 25
# Gates with at most this many registers drive them without a tree of their
# own (flow/common/gate_direct.tcl): u_select's 64 and the intake's mask gates.
export GATE_DIRECT_MAX = 24
# Each such gate drives its registers through one buffer beside it
# (top-route-19: up to 88.1 ps at TT on 581 clock pins without it).
export GATE_DIRECT_BUFFER = BUFx12f_ASAP7_75t_L
# Clock nets slower than this at SS after the tree are split, and the gates
# are hung on nets that stay under it (flow/common/post_cts.tcl), against
# 70 ps at SS. After leaf balancing, only nets over the second are split.
export CLOCK_NET_SLEW = 65
export CLOCK_NET_SLEW_LATE = 110
# Clock wires at the figures that make placement estimates match the routed
# tree of top-route-16 (runs/top_floorplan.rst, Clock estimates): register
# mean 529.6 ps against 531.4 ps extracted at SS, slice clock pins 290 ps
# against 287 to 290 ps. The flow reads its layer figures from
# LAYER_PARASITICS_FILE, and without it the platform's clock wire figures
# (51.4 ohm/um, 0.145 fF/um) put top-route-17's gated registers 80 ps after
# the rest once estimated at these.
export CLOCK_WIRE_RC = 0.0193 0.120
export LAYER_PARASITICS_FILE = $(MTR_FLOW)/common/set_rc.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The global router blocks a macro's area on the top routing layer when the
# macro obstructs the layer below it, so with M7 on top it took M7 from the
# slices, whose views obstruct M1 to M6. It routes to a closed M8 instead,
# and the layers go back to M2-M7 before the database is written.
export PRE_GLOBAL_ROUTE_TCL = $(MTR_FLOW)/mtr_top/grt_layers.tcl
# More congestion iterations than the stock 30: with the north pins spread,
# the route ended 30 iterations with 8 overflow, all on one register-port net.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
# Clock path delays scaled by the extracted-to-estimated ratio while the
# route's repairs run (flow/mtr_top/grt_layers.tcl): 531.4 / 599.7 ps at the
# registers and 288 / 318 ps at the slices in top-route-16.
export GRT_CLOCK_SCALE = 0.89
export POST_GLOBAL_ROUTE_TCL = $(MTR_FLOW)/mtr_top/grt_restore.tcl

# ECO on the routed database (flow/mtr_top/eco.tcl)
# It runs in the detailed route's session, after the router, so that
# 5_2_route.odb holds the mended route. Its default round swaps threshold
# flavours only and routes nothing: the round that buffers and routes again
# (ECO_REPAIR_ROUND=1) ended its detailed route on top-route-16 with 591
# markers in the spine's west end (runs/top_floorplan.rst).
export POST_DETAIL_ROUTE_TCL = $(MTR_FLOW)/mtr_top/eco.tcl
# Its boundary round puts a delay cell on free sites in front of each path
# end that a slice leads to with under 12 ps of hold at FF: flat timing reads
# those paths up to 10.8 ps worse than the slice's views (top-route-20,
# runs/top_floorplan.rst). Splitting every clock net over 65 ps in the same
# round (ECO_CLOCK_NET_SPLIT=1, which splits those over ECO_CLOCK_NET_SLEW)
# took hold at FF to -25.5 ps and left a new net at 86.3 ps
# (top-eco-trial-1), so it is off.
export ECO_BOUNDARY_HOLD_MARGIN ?= 12
export ECO_BOUNDARY_HOLD_CELL ?= HB4xp67_ASAP7_75t_R
export ECO_CLOCK_NET_SPLIT ?= 0
# Its slew step comes first (eco_slew_edits in flow/common/eco.tcl). The
# placement repair's wire buffers over the slices are legalized at their
# edges, up to 59 um from where the repair put them, and the route's repair,
# on global-route estimates, left such a wire of 173 um at 162.8 ps at SS
# (wire10850/A on top-route-23). The clock tree leaves a few nets that the
# placement estimates time as fast to the routed wires of M2 to M4: a
# u_select leaf at 90.8 ps at SS (85.6 ps at TT against 60 ps), the 120 um
# net from a delay chain to an SRAM's clock buffer at 125.1 ps. A signal
# pin over 145 ps, a register clock pin over 64 ps or a clock net with a load
# over 80 ps gets its driver's fastest flavour and, if still slow, a buffer.
# The u_select leaves' slew is the wire's, so TT reads it only 5 or 6 ps
# faster than SS (another leaf: 67.2 ps at SS, 61.3 ps at TT), and 64 ps
# at SS keeps them under the 60 ps at TT of the requirements.
export ECO_SLEW_EDITS ?= 1
export ECO_DATA_SLEW = 145
export ECO_CLOCK_PIN_SLEW = 64
export ECO_CLOCK_NET_SLEW = 80
export ECO_CLOCK_NET_BUFFERS = 1

# The slice's layout is merged into the top's GDS. The fakerams have no
# layout of their own in the kit, so their cells stay empty.
export ADDITIONAL_GDS = $(MTR_ROOT)/build/mtr_slice/results/asap7/mtr_slice/base/6_final.gds

# Final report
export PRE_FINAL_REPORT_TCL = $(MTR_FLOW)/mtr_top/final_report.tcl

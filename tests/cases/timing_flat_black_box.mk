# Flat timing settings without the slice's fakeram Liberty files

# Every slice SRAM becomes a black box, whose paths would silently drop out.
flat_liberty = $(filter-out $(abspath $(TIMING_VIEWS))/%,$(call flow_setting,mtr_top,$(1)))
FLAT_MODES = func
FLAT_CORNERS = SS
TIMING_EXPECT = 6 instances have no Liberty cell

# Flat timing settings that name a SPEF file the run never wrote

FLAT_SPEF = $(FLAT_OUT)/placed/mtr_slice_extracted.spef
FLAT_MODES = func
FLAT_CORNERS = SS
TIMING_EXPECT = cannot read file .*mtr_slice_extracted\.spef

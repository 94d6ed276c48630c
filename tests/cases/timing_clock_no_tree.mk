# Clock report settings on the slice before its clock tree

CLOCK_SLICE_DATABASE = $(TIMING_SLICE_RESULTS)/3_place.odb
CLOCK_CORNERS = FF
TIMING_EXPECT = core_clk has no tree: [0-9]+ sinks hang on the net of port core_clk

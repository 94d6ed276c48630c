# Flat timing settings with a corner that has no Liberty files

FLAT_MODES = func
FLAT_CORNERS = TT
TIMING_EXPECT = no Liberty files are given for corner TT

# Flat timing settings that read block parasitics onto a missing instance

# A fifth slice, where the top has four
FLAT_BLOCK_SPEF = g_slice[4].u_slice $(FLAT_SPEF)
FLAT_MODES = func
FLAT_CORNERS = SS
TIMING_EXPECT = path instance 'g_slice\[4\]\.u_slice' not found

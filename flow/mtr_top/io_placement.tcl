# Top scan chains and pins

# Stitch the chains first, so that the pin placer sees where each chain ends
source $::env(MTR_FLOW)/mtr_top/scan_chains.tcl
source $::env(MTR_FLOW)/mtr_top/pins.tcl

# Slice scan chains

source $::env(MTR_FLOW)/common/query.tcl
source $::env(MTR_FLOW)/common/scan.tcl

# Stitch one chain per band of flops, from scan_in[k] to scan_out[k]
# Every slice flop is on core_clk, so no chain crosses a clock domain.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set chain 0
foreach band [scan_bands [scan_flops] $chains] {
  set order [scan_order $band 5.0]
  scan_connect [[$block findBTerm "scan_in\[$chain\]"] getNet] $order [$block findBTerm "scan_out\[$chain\]"]
  puts "Scan chain $chain: [llength $order] flip-flops"
  incr chain
}

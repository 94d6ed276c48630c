# Top scan chains

source $::env(MTR_FLOW)/common/query.tcl
source $::env(MTR_FLOW)/common/scan.tcl

# Sort the top's scan flops by clock domain
set block [ord::get_db_block]
set core_flops {}
set cfg_flops {}
foreach inst [scan_flops] {
  switch -- [clock_root [$inst findITerm CLK]] {
    core_clk { lappend core_flops $inst }
    cfg_clk { lappend cfg_flops $inst }
    default { error "[$inst getName] has no clock from core_clk or cfg_clk" }
  }
}

# Append a top segment to chains 0 to 7 after their two slice chains
# The RTL joins scan_out[k] to the second slice chain of chain k, so each
# segment starts on that net. Bands run west to east, like the slices of the
# chains.
set chain 0
foreach band [scan_bands $core_flops 8] {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set order [scan_safe_tail [scan_order $band 5.0]]
  scan_connect [$port getNet] $order $port
  puts "Scan chain $chain: two slice chains and [llength $order] top flip-flops"
  incr chain
}

# Stitch chain 8 through the cfg_clk registers
set order [scan_safe_tail [scan_order $cfg_flops 5.0]]
scan_connect [[$block findBTerm "scan_in\[8\]"] getNet] $order [$block findBTerm "scan_out\[8\]"]
puts "Scan chain 8: [llength $order] cfg_clk flip-flops"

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

# Start chains 0 to 7 on a register-port flop
# The north scan pins stand over the north-east slice. Wired straight to a
# slice's chain input, scan_in[3] reached the south-west slice through 8
# repeaters and missed its functional budget by 204 ps (top-route-9); a first
# flop taken from the chain's own band, up to 200 um west, missed it by 145 ps
# (top-route-10). Each chain now starts on one of the register port's read
# data flops (u_regs.rdata), which the read crossing to the reg_* pins holds
# below the north pins (24 to 26 um from the spine below the middle of the
# north pin region in top-route-9), the eight nearest that point, and each
# feeds the slice's chain input over a full cycle. The RTL joins scan_in[k]
# to that input.
proc scan_block_input {net} {
  set inputs {}
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock] && [$term isInputSignal]} {
      lappend inputs $term
    }
  }
  if {[llength $inputs] != 1 || [llength [$net getITerms]] != 1} {
    error "[$net getName] should drive one slice chain input and nothing else"
  }
  return [lindex $inputs 0]
}

set spine_top 0
foreach inst [instances_of mtr_slice] {
  set spine_top [expr {max($spine_top, [[$inst getBBox] yMin])}]
}
set target_x [expr {[[$block getDieArea] xMax] - [to_dbu 126]}]
set port_flops [lmap inst $core_flops {expr {[string match {u_regs.rdata*} [$inst getName]] ? $inst : [continue]}}]
if {[llength $port_flops] < 8} {
  error "scan chains: [llength $port_flops] read data flops in u_regs, 8 needed"
}
set by_distance [lsort -integer -index 0 [lmap inst $port_flops {
  list [expr {abs([center_x $inst] - $target_x) + abs([center_y $inst] - $spine_top)}] $inst
}]]
set firsts [lsort -command compare_x [lmap entry [lrange $by_distance 0 7] {lindex $entry 1}]]
set core_flops [lmap inst $core_flops {expr {$inst in $firsts ? [continue] : $inst}}]

# Append a top segment to each chain after its two slice chains
# The RTL joins scan_out[k] to the second slice chain of chain k, so each
# segment starts on that net. Bands run west to east, like the slices of the
# chains.
set chain 0
foreach band [scan_bands $core_flops 8] {
  set first [lindex $firsts $chain]
  set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set slice_input [scan_block_input $source]
  $slice_input disconnect
  [$first findITerm SI] connect $source
  $slice_input connect [scan_output_net $first]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set order [scan_safe_tail [scan_order $band 5.0]]
  scan_connect [$port getNet] $order $port
  puts "Scan chain $chain: [$first getName], two slice chains and [llength $order] top flip-flops"
  incr chain
}

# Stitch chain 8 through the cfg_clk registers
set order [scan_safe_tail [scan_order $cfg_flops 5.0]]
scan_connect [[$block findBTerm "scan_in\[8\]"] getNet] $order [$block findBTerm "scan_out\[8\]"]
puts "Scan chain 8: [llength $order] cfg_clk flip-flops"

# Before the slice's detailed placement

# Pad the fold's pin-dense cells (padding.tcl)
source $::env(MTR_FLOW)/common/padding.tcl

# Size the clock gates for their subtree
# Each ICGx1 drove its subtree's first buffer 40 to 48 um away, 199.4 ps of
# clock-net transition at SS in slice-route-12 (runs/slice_route.rst,
# slice-route-12's ECO). A gate that clocks more than SLICE_GATE_LOADS
# registers becomes SLICE_GATE_MASTER before the tree is built, since its
# clock pin loads the tree.
source $::env(MTR_FLOW)/common/query.tcl
set gate_master [[ord::get_db] findMaster $::env(SLICE_GATE_MASTER)]
if {$gate_master eq "NULL"} {
  error "pre_detail_place: no master $::env(SLICE_GATE_MASTER)"
}
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[llength [[pin_net $inst GCLK] getITerms]] - 1 > $::env(SLICE_GATE_LOADS)} {
    $inst swapMaster $gate_master
    incr sized
  }
}
puts "pre_detail_place: $sized clock gates made $::env(SLICE_GATE_MASTER)"

# The gates stay where global placement put them. Started at their
# registers' centre, the tree builder balanced each gate's clock pin as a
# register's, so its registers came a whole subtree later than the others:
# the update registers' inputs missed hold by 112.8 ps after the tree, and
# hold repair added 1,136 buffers, against 437 in slice-route-12
# (runs/slice_route.rst, slice-route-13a).

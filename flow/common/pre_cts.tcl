# Clock tree preparation

source $::env(MTR_FLOW)/common/query.tcl
set block [ord::get_db_block]

# Buffer each clock port at its pin
# The port's specified driver (BUFx4) cannot drive the wire to a root buffer
# placed in the middle of the block within the 70 ps clock transition limit.
foreach port [$block getBTerms] {
  set pin [sta::get_port_pin [get_ports [$port getName]]]
  if {![sta::is_clock_src $pin]} {
    continue
  }
  set net [$port getNet]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] "[$port getName]_root_buffer"]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [to_dbu 3.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - [to_dbu 1.0])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set root [odb::dbNet_create $block "[$port getName]_root"]
  $root setSigType CLOCK
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $root
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  puts "Clock port [$port getName] buffered by [$buffer getName]"
}
global_connect

# Take the SRAM clock pins off the clock net
# The builder would give them a tree of their own, clocked far from the
# registers. sram_clock.tcl hangs them early on the register tree instead.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set term [$inst findITerm clk]
    lappend ::sram_clock_pins [list [$inst getName] [[$term getNet] getName]]
    $term disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

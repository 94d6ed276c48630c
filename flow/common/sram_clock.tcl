# Early SRAM clocks

# Clock the SRAMs ahead of their registers
# Each SRAM clock pin is driven to arrive SRAM_CLOCK_EARLY ps (at SS, 120 by
# default) ahead of the registers' mean clock arrival, as the flow measures
# it. That meets the fakerams' 50 ps hold at every corner without hold
# buffers. A lead of 100 ps measured only 38 ps at FF in the clock report, so
# the default leaves room for the 45 ps that FF needs.
set block [ord::get_db_block]
set early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 120.0}]

# Aim ahead of the registers' mean clock arrival
set mean [clock_register_mean]
set target [expr {$mean - $early}]
puts [format "sram_clock: register mean arrival %.1f ps, SRAM target %.1f ps" $mean $target]

set candidates [clock_candidates]

# Drive each SRAM clock pin from a buffer of its own next to the pin
# The buffer keeps the SRAM's pin and wire off the tree net, whose arrival would
# otherwise slip past the registers'. The best few predicted nets are each
# tried and measured, and the closest to the target is kept.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach name $::sram_clock_pins {
  set term [[$block findInst $name] findITerm clk]
  lassign [$term getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $master "sram_clock_[string map {. _} $name]"]
  $buffer setLocation [expr {$x - [to_dbu 3.0]}] [expr {$y - [to_dbu 0.5]}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "[$buffer getName]_clk"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $term connect $leaf

  clock_hang $buffer [clock_pin $name clk] $candidates $x $y $target
}
global_connect

# Report the SRAM clock arrivals
estimate_parasitics -placement
foreach name $::sram_clock_pins {
  set net [[[$block findInst "sram_clock_[string map {. _} $name]"] findITerm A] getNet]
  puts [format "sram_clock: %s clock %.1f ps (target %.1f), from %s" $name \
    [get_property [clock_pin $name clk] arrival_max_rise] $target [$net getName]]
}

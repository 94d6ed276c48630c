# Early SRAM clocks

# Clock the SRAMs ahead of their registers
# Each SRAM clock pin goes onto the net of a tree buffer that fires about
# SRAM_CLOCK_EARLY ps (at SS) ahead of the registers' mean clock arrival. That
# meets the fakerams' 50 ps hold at every corner without hold buffers.
set block [ord::get_db_block]
set early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 100.0}]

# Find the registers' mean clock arrival
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match DFF* $cell] && ![string match SDF* $cell]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
if {$count == 0} {
  error "sram_clock: no register clock arrivals"
}
set target [expr {$total / $count - $early}]
puts [format "sram_clock: register mean arrival %.1f ps, SRAM target %.1f ps" [expr {$total / $count}] $target]

# Check that a clock net is reached from the clock port through buffers only
proc sram_clock_free {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Collect the ungated tree nets with their driver's place and arrival
set candidates {}
foreach pin [get_pins -hierarchical */Y] {
  set cell [get_cells -of_objects $pin]
  if {$cell eq "NULL" || ![string match BUF* [get_property $cell ref_name]]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net eq "NULL"} {
    continue
  }
  set net [sta::sta_to_db_net $net]
  if {[$net getSigType] ne "CLOCK" || ![sram_clock_free $net]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  lassign [[[sta::sta_to_db_inst $cell] findITerm Y] getAvgXY] ok x y
  if {$ok && [string is double -strict $arrival]} {
    lappend candidates [list $net $x $y $arrival]
  }
}
if {[llength $candidates] == 0} {
  error "sram_clock: no ungated tree net found"
}

# Rank the tree nets for a buffer input by their predicted SRAM arrival
# The buffer and its SRAM pin take about 30 ps at SS, and the input wire
# about 0.6 ps a micron.
proc sram_clock_ranked {candidates x y target} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net cx cy arrival
    set distance [to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
    lappend ranked [list [expr {abs($arrival + 30.0 + 0.6 * $distance - $target) + 0.2 * $distance}] $candidate]
  }
  return [lmap entry [lsort -real -index 0 $ranked] {lindex $entry 1}]
}

# Drive each SRAM clock pin from a buffer of its own next to the pin
# The buffer keeps the SRAM's pin and wire off the tree net, whose arrival would
# otherwise slip past the registers'. The best few predicted nets are each
# tried and measured, and the closest to the target is kept.
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach entry $::sram_clock_pins {
  lassign $entry name
  set term [[$block findInst $name] findITerm clk]
  lassign [$term getAvgXY] ok x y
  set buffer [odb::dbInst_create $block $master "sram_clock_[string map {. _} $name]"]
  $buffer setLocation [expr {$x - [to_dbu 3.0]}] [expr {$y - [to_dbu 0.5]}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "[$buffer getName]_clk"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $term connect $leaf

  set best {}
  set best_error 1e12
  foreach candidate [lrange [sram_clock_ranked $candidates $x $y $target] 0 5] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidate 0]
    estimate_parasitics -placement
    set error [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $candidate
    }
    if {$error < 8.0} {
      break
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $best 0]
}
global_connect

# Report the SRAM clock arrivals
estimate_parasitics -placement
foreach entry $::sram_clock_pins {
  set name [lindex $entry 0]
  set net [[[$block findInst "sram_clock_[string map {. _} $name]"] findITerm A] getNet]
  puts [format "sram_clock: %s clock %.1f ps (target %.1f), from %s" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] $target [$net getName]]
}

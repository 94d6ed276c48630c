# Clock tree preparation

source $::env(MTR_FLOW)/common/query.tcl
set block [ord::get_db_block]

# Pad the pin-dense cells in the tree stage's placements too (padding.tcl)
source $::env(MTR_FLOW)/common/padding.tcl

# Nearest point beside the macros
# A top pin can lie over a slice, and a buffer placed there cannot be
# legalized, so it moves just past the nearest edge of the macro under it.
proc near_box {box x y margin} {
  return [expr {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin}]
}

# Clamp a point into the core, with room for a buffer
proc inside_core {block x y} {
  set core [$block getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - [to_dbu 3.0])}] \
               [expr {min(max($y, [$core yMin]), [$core yMax] - [to_dbu 1.0])}]]
}

# Each point beside the macro is clamped into the core rather than dropped.
# Dropping the points near the core's edge left only the point below the
# slice for the cfg_clk pin on the top edge, 148 um from the pin.
proc clear_of_macros {block x y} {
  set margin [to_dbu 3.0]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  foreach box $macros {
    if {![near_box $box $x $y $margin]} {
      continue
    }
    set best {}
    set best_distance 1e18
    foreach point [list [list [expr {[$box xMin] - $margin}] $y] [list [expr {[$box xMax] + $margin}] $y] \
                        [list $x [expr {[$box yMin] - $margin}]] [list $x [expr {[$box yMax] + $margin}]]] {
      lassign [inside_core $block {*}$point] px py
      set clear 1
      foreach other $macros {
        if {[near_box $other $px $py $margin]} {
          set clear 0
        }
      }
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$clear && $distance < $best_distance} {
        set best [list $px $py]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return [list $x $y]
}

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
  set point [inside_core $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $buffer setLocation {*}[clear_of_macros $block {*}$point]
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

# Let small clock gates drive their registers without a tree (gate_direct.tcl)
source $::env(MTR_FLOW)/common/gate_direct.tcl
if {[env_var_exists_and_non_empty GATE_DIRECT_MAX]} {
  gate_direct_detach $::env(GATE_DIRECT_MAX)
} else {
  set ::gate_direct {}
}

# Take the SRAM clock pins off the clock net
# The builder would give them a tree of their own, clocked far from the
# registers. sram_clock.tcl hangs them early on the register tree instead.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend ::sram_clock_pins [$inst getName]
    [$inst findITerm clk] disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# Take the hardened blocks' clock pins off the clock net
# block_clock.tcl clocks them from the root and delays the top's tree to meet
# their own insertion delay.
set ::block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend ::block_clock_pins [list [$inst getName] [[$term getMTerm] getName]]
        $term disconnect
      }
    }
  }
}
puts "Block clock pins taken off the tree: [llength $::block_clock_pins]"

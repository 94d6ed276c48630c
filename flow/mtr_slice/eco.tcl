# Slice ECO on the routed database (eco_run.tcl, or POST_DETAIL_ROUTE_TCL)
#
# On the routed slice-route-12, extraction showed setup 34.4 ps short at SS
# into slot 0's registers and hold 1.8 ps short at FF on one port path
# (runs/slice_route.rst). Both are mended here by threshold-flavour swaps
# alone: the flavours of an ASAP7 cell share one layout, so no pin moves and
# every wire stays, and no detailed route is needed. The round checks that.
#
# The clock and timing round below (ECO_CLOCK_ROUND=1) was tried as well: on
# placement estimates it mended every clock net but cost setup and hold,
# and its detailed route through the slice's crowded strip started at 16,496
# markers and was not converging, so it is not run by default.
source $::env(MTR_FLOW)/common/eco.tcl
eco_keep_router_database
set_propagated_clock [all_clocks]

# Slew, setup and hold on the extracted wires, after the clock round
# The hold margin keeps room for flat timing, where hold inside a slice
# reads 4 to 6 ps worse than alone.
proc eco_timing_round {} {
  est::set_parasitics_src placement
  repair_design -verbose
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# The slow nets on the extracted wires
# A register clock pin over ECO_CLOCK_PIN_SLEW, any other pin over
# ECO_DATA_SLEW, or a clock net whose slowest load is over
# ECO_CLOCK_NET_SLEW (ps, at SS; with clock_nets 1) marks its net; each is
# returned with 1 for a clock net.
proc eco_slow_nets {clock_nets} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set register [expr {[get_property $pin lib_pin_name] eq "CLK" && ([string match DFF* $cell] || [string match SDF* $cell])}]
    if {$slew > ($register ? $::env(ECO_CLOCK_PIN_SLEW) : $::env(ECO_DATA_SLEW))} {
      dict set nets [sta::sta_to_db_net [get_nets -of_objects $pin]] [llength [get_property $pin clocks]]
    }
  }
  foreach net [expr {$clock_nets ? [sta::find_all_clk_nets] : {}}] {
    if {[clock_net_slew $net] > $::env(ECO_CLOCK_NET_SLEW)} {
      dict set nets $net 1
    }
  }
  return $nets
}

# The slow nets, mended with as few wires changed as can be
# First each slow net's driver takes the fastest threshold flavour, which
# moves no pin. Of the nets still slow, leaving out those marked only by
# ECO_CLOCK_NET_SLEW unless ECO_CLOCK_NET_BUFFERS is 1, a clock buffer whose loads all lie
# on one side, far from it, moves next to them; any other net is split by a
# new buffer (eco_split_clock_net): a clock gate's net beside the gate, any
# other net halfway to its far loads, BUFx12f on a clock net and BUFx6f on a
# data net. Moved and new cells stand on free sites (eco_place_free), so
# that no other cell moves and only the nets with wires over them are
# routed again.
# Give a driver its fastest flavour; returns 1 if its master changed
proc eco_fastest_flavour {driver} {
  set master [[$driver getMaster] getName]
  for {set faster [eco_faster $master]} {$faster ne ""} {set faster [eco_faster $master]} {
    set master $faster
  }
  if {$master eq [[$driver getMaster] getName]} {
    return 0
  }
  # The database's name, brackets escaped, matches the cell itself
  replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */$master] 0]
  return 1
}

proc eco_slew_edits {} {
  set nets [eco_slow_nets 1]
  set swaps [dict create]
  dict for {net clock} $nets {
    set driver [eco_driver $net]
    if {$driver ne "" && [eco_fastest_flavour $driver]} {
      dict set swaps [$driver getName] 1
    }
  }
  set nets [eco_slow_nets [expr {[env_var_equals ECO_CLOCK_NET_BUFFERS 1]}]]
  puts "eco: [dict size $swaps] drivers of slow nets made SLVT, [dict size $nets] nets still slow"
  eco_free_places_begin
  set index 0
  set moved 0
  dict for {net clock} $nets {
    set name [$net getName]
    set driver [eco_driver $net]
    if {$driver eq ""} {
      puts "eco: $name has no driving cell and is left"
      continue
    }
    if {$clock && [eco_move_to_loads $net $driver]} {
      incr moved
      continue
    }
    set buffer [expr {$clock ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    incr index [eco_split_clock_net $net [lindex [get_lib_cells */$buffer] 0] $index eco_slew]
  }
  puts "eco: [dict size $nets] slow nets after the swaps: $moved clock buffers moved, $index buffers added"
}

# Each slow net's driver at its fastest flavour, on the extracted wires
# The flavours share one layout, so no pin moves and no wire changes. The
# drivers are then kept from the hold round's slower flavours. On
# slice-route-12's router database this was the first step of slice-eco-4,
# whose buffers then needed a route that did not converge
# (runs/slice_route.rst).
proc eco_slew_flavours {} {
  set nets [eco_slow_nets 1]
  set swapped 0
  dict for {net clock} $nets {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      continue
    }
    dict set ::eco_kept_cells [get_full_name [get_cells [$driver getName]]] 1
    incr swapped [eco_fastest_flavour $driver]
  }
  puts "eco: [dict size $nets] slow nets, $swapped of their drivers given their fastest flavour"
}

# Move a clock buffer next to its loads, where they all lie on one side of
# it and at least 10 um away; returns 1 if it moved
proc eco_move_to_loads {net driver} {
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  lassign [eco_center $driver] dx dy
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [eco_center [$term getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 0
  }
  set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$distance < [to_dbu 10.0] || $distance < $spread} {
    return 0
  }
  set count [llength [eco_place_free $driver $cx $cy]]
  lassign [eco_center $driver] nx ny
  puts [format "eco_slew: %s (%.1f ps) moves %s %.1f um, to %.1f um from its loads' centre, with %d other nets over it" \
    [$net getName] [clock_net_slew $net] [$driver getName] [to_microns [expr {abs($nx - $dx) + abs($ny - $dy)}]] \
    [to_microns [expr {abs($nx - $cx) + abs($ny - $cy)}]] $count]
  return 1
}

# A dry run times the edits on placement estimates and routes nothing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  eco_extract eco_dry
  eco_report "routed wires"
  eco_clock_round
  eco_report "clock estimate"
  eco_timing_round
  eco_report "repair estimate"
  return
}
# Mend the markers that the route left, before any timing on its wires
eco_mend_markers $::env(REPORTS_DIR)/5_route_drc.rpt

if {[info exists ::env(ECO_SLEW_ROUND)] && $::env(ECO_SLEW_ROUND)} {
  eco_round slew {eco_report "routed wires"; eco_slew_edits}
  eco_flavour_round
} elseif {[info exists ::env(ECO_CLOCK_ROUND)] && $::env(ECO_CLOCK_ROUND)} {
  eco_round repair {eco_report "routed wires"; eco_clock_round; eco_timing_round}
  eco_extract eco_final
  eco_report "after the round"
} elseif {[env_var_equals ECO_SLEW_FLAVOURS 1]} {
  eco_flavour_round eco_slew_flavours
} else {
  eco_flavour_round
}

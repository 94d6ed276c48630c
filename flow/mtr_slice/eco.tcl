# Slice ECO on the routed database (eco_run.tcl, or POST_DETAIL_ROUTE_TCL)
#
# On the routed slice-route-12, extraction showed setup 34.4 ps short at SS
# into slot 0's registers and hold 1.8 ps short at FF on one port path
# (runs/slice_route.rst). Both are mended here by threshold-flavour swaps
# alone: the flavours of an ASAP7 cell share one layout, so no pin moves and
# every wire stays, and no detailed route is needed. The round checks that.
#
# The clock and slew round below (ECO_CLOCK_ROUND=1) was tried as well: on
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

# The slow nets on the extracted wires, each mended by one edit
# A register clock pin over ECO_CLOCK_PIN_SLEW or any other pin over
# ECO_DATA_SLEW (ps, at SS) marks its net. A clock gate that drives such a
# net is given ICGx3; any other driver keeps its nearer loads, and the far
# ones go to a new buffer halfway (eco_split_clock_net), BUFx12f on a clock
# net and BUFx6f on a data net. Few cells change, so that the detailed route
# has few nets to mend in the crowded strip.
proc eco_slew_edits {} {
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
  set block [ord::get_db_block]
  set gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
  set index 0
  set sized 0
  dict for {net clock} $nets {
    set name [$net getName]
    set driver [eco_driver $net]
    if {$driver eq ""} {
      puts "eco: $name has no driving cell and is left"
      continue
    }
    if {[string match ICGx1_* [[$driver getMaster] getName]] || [string match ICGx2_* [[$driver getMaster] getName]]} {
      $driver swapMaster $gate
      puts "eco: [$driver getName] driving $name becomes ICGx3"
      incr sized
      continue
    }
    set buffer [expr {$clock ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
    incr index [eco_split_clock_net $net [lindex [get_lib_cells */$buffer] 0] $index eco_slew]
  }
  puts "eco: [dict size $nets] slow nets, $index buffers added, $sized clock gates resized"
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
if {[info exists ::env(ECO_SLEW_ROUND)] && $::env(ECO_SLEW_ROUND)} {
  eco_round slew {eco_report "routed wires"; eco_slew_edits}
  eco_flavour_round
} elseif {[info exists ::env(ECO_CLOCK_ROUND)] && $::env(ECO_CLOCK_ROUND)} {
  eco_round repair {eco_report "routed wires"; eco_clock_round; eco_timing_round}
  eco_extract eco_final
  eco_report "after the round"
} else {
  eco_flavour_round
}

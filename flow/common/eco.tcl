# ECO rounds on a routed database
#
# Each round extracts the routed wires, makes its edits with every cell that
# was placed before the round locked, legalizes the new and resized cells,
# destroys the wires of every net whose pins changed or moved, and routes
# them again, globally and then in detail.

source $::env(MTR_FLOW)/common/query.tcl
source $::env(MTR_FLOW)/common/clock_hang.tcl

# Keep the router's database, as 5_2_route_drt.odb, when the ECO runs in the
# detailed route's session, so that make slice-eco or top-eco can run the
# rounds again from it
proc eco_keep_router_database {} {
  if {![info exists ::env(ECO_INPUT)]} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
  }
}

# Extract the routed wires and time every corner with them
# The extraction runs in a session of its own (eco_extract.tcl). A session
# with several corners that reads the SPEF once leaves the fast corner on the
# slow corner's parasitics.
proc eco_extract {name} {
  set db $::env(RESULTS_DIR)/$name.odb
  set spef $::env(RESULTS_DIR)/$name.spef
  write_db $db
  set ::env(ECO_DB) $db
  set ::env(ECO_SPEF) $spef
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  exec $openroad -exit -no_splash -no_init -threads [ord::thread_count] \
    $::env(MTR_FLOW)/common/eco_extract.tcl >@ stdout 2>@ stderr
  file delete $db
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  # Port budgets count from the register whose clock is nearest the mean
  # when the constraints are read (at_mean_arrival), so a level that sets
  # ::eco_port_budgets reads them again on the extracted wires, as sign-off
  # does
  if {[info exists ::eco_port_budgets] && $::eco_port_budgets} {
    set ::clock_tree_built 1
    read_sdc $::env(MTR_SDC)
  }
}

# A master's name without its threshold flavour
# The flavours of an ASAP7 cell share one layout, so a swap between them
# moves no pin and keeps the cell's wires.
proc eco_footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {_ASAP7_75t}]
}

# Pins of one net, each with its cell's place, orientation and layout
proc eco_net_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend terms "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]:[eco_footprint [$inst getMaster]]"
  }
  foreach term [$net getBTerms] {
    lappend terms [$term getName]
  }
  return [lsort $terms]
}

# Pins, places and masters of every signal net
proc eco_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set signatures [$net getName] [eco_net_terms $net]
  }
  return $signatures
}

# Lock every placed standard cell, so that legalization moves only new ones
# Returns each locked cell with its master.
proc eco_lock {} {
  set locked [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus LOCKED
      dict set locked $inst [[$inst getMaster] getName]
    }
  }
  return $locked
}

# Release the locked cells that were resized, so that legalization moves
# them too, and then the rest, once legalized
proc eco_release {locked {resized_only 0}} {
  set live [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set live $inst 1
  }
  set released 0
  dict for {inst master} $locked {
    if {![dict exists $live $inst] || [$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    if {$resized_only && [[$inst getMaster] getName] eq $master} {
      continue
    }
    $inst setPlacementStatus PLACED
    incr released
  }
  return $released
}

# Destroy the wires of nets whose pins changed or moved
proc eco_destroy_changed {before} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_net_terms $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Places and masters of every instance
proc eco_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient] [eco_footprint [$inst getMaster]]"
  }
  return $places
}

# Destroy the wires of the nets of every cell beside a new, moved or resized one
# The detailed router keeps the other nets' wires through its first
# iterations. Where they cover every access point of a changed cell's pin,
# it stops with DRT-1231 (on the routed slice-route-12, a flip-flop's SE pin
# beside a new buffer). Neighbours are cells within halo um of a changed
# cell's outline. Their guides stay, so this runs after the incremental
# global route, which then has only the changed nets to route.
proc eco_destroy_neighbours {places halo} {
  set block [ord::get_db_block]
  set bin [to_dbu 2.0]
  set grid [dict create]
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend grid $x,$y $inst
      }
    }
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne "[$inst getLocation] [$inst getOrient] [eco_footprint [$inst getMaster]]"} {
      lappend changed $inst
    }
  }
  set margin [to_dbu $halo]
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $grid $x,$y]} {
          continue
        }
        foreach other [dict get $grid $x,$y] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
            continue
          }
          foreach term [$other getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set nets $net 1
            }
          }
        }
      }
    }
  }
  set destroyed 0
  foreach net [dict keys $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $changed] changed cells, wires of $destroyed more nets beside them destroyed"
  return $destroyed
}

# The global-route hook of an ECO round, PRE or POST
# A level may name its own hooks for a round (::eco_global_route_hooks,
# a script before and one after), where the route step's do more
proc eco_global_route_hook {step} {
  if {[info exists ::eco_global_route_hooks]} {
    uplevel #0 [lindex $::eco_global_route_hooks [expr {$step eq "PRE" ? 0 : 1}]]
  } else {
    source_step_tcl $step GLOBAL_ROUTE
  }
}

# One round: the body makes the edits; the changed nets are routed again
proc eco_round {name body} {
  puts "eco: round $name"
  eco_extract eco_$name
  set before [eco_signatures]
  set places [eco_places]
  # The flow's own global-route settings and hooks, as its route step has them
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  }
  eco_global_route_hook PRE
  global_route -start_incremental
  set locked [eco_lock]
  uplevel #0 $body
  puts "eco: round $name resized [eco_release $locked 1] cells"
  if {[catch {detailed_placement} message]} {
    orfs_write_db $::env(RESULTS_DIR)/5_2_eco_error.odb
    error "eco: legalization in round $name failed: $message"
  }
  eco_release $locked
  check_placement -verbose
  set destroyed [eco_destroy_changed $before]
  puts "eco: round $name routes $destroyed changed nets again"
  # The few changed nets may cross cells that the full route left at
  # capacity; the detailed route mends what is left over
  global_route -end_incremental -allow_congestion
  eco_global_route_hook POST
  if {[info exists ::eco_free_places] && $::eco_free_places} {
    eco_destroy_blocking
  } else {
    eco_destroy_neighbours $places 0.5
  }
  # With ECO_REROUTE_GUIDED=1 every routed signal net takes guides drawn
  # from its own wires and loses them, and the whole level routes again: in
  # a route that keeps routed nets, the router moves none of them in its
  # first iterations and could not clear the markers between them and the
  # changed nets in the slice's strip (runs/slice_route.rst)
  if {[env_var_equals ECO_REROUTE_GUIDED 1]} {
    lassign [eco_guides_from_wires] nets guides
    puts "eco: round $name gives $nets routed nets $guides guides drawn from their wires and routes every signal net again"
  }
  eco_detailed_route $name $places
}

# Replace each routed signal net's guides with guides drawn from its wires,
# and destroy the wires; returns the nets and the guides
# A wire segment's guide spans the global-route cells that it crosses on its
# layer; a via gives one cell on each of its layers. A guide on the lowest
# layer over one of the net's pins is marked as reaching it.
proc eco_guides_from_wires {} {
  set block [ord::get_db_block]
  set grid_x [[$block getGCellGrid] getGridX]
  set grid_y [[$block getGCellGrid] getGridY]
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set pin_layer [[ord::get_db_tech] findRoutingLayer 1]
  set net_count 0
  set guide_count 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [dict create]
    foreach shape [eco_wire_shapes $wire] {
      lassign $shape via bottom top sx0 sy0 sx1 sy1
      if {$via} {
        set cx [expr {($sx0 + $sx1) / 2}]
        set cy [expr {($sy0 + $sy1) / 2}]
        set cell [eco_gcell_box $grid_x $grid_y $cx $cy $cx $cy]
        dict set boxes [list $bottom $top {*}$cell] 1
        dict set boxes [list $top $top {*}$cell] 1
      } else {
        dict set boxes [list $bottom $bottom {*}[eco_gcell_box $grid_x $grid_y $sx0 $sy0 \
          [expr {$sx1 - 1}] [expr {$sy1 - 1}]]] 1
      }
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set pins [lmap term [$net getITerms] {$term getBBox}]
    foreach key [dict keys $boxes] {
      lassign $key layer via_layer x0 y0 x1 y1
      set rect [odb::Rect]
      $rect init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $rect 0]
      if {$layer eq $pin_layer} {
        foreach pin $pins {
          if {[$pin xMax] > $x0 && [$pin xMin] < $x1 && [$pin yMax] > $y0 && [$pin yMin] < $y1} {
            $guide setIsConnectedToTerm 1
            break
          }
        }
      }
      incr guide_count
    }
    odb::dbWire_destroy $wire
    incr net_count
  }
  return [list $net_count $guide_count]
}

# The global-route cells that a box (dbu) touches, as one box
proc eco_gcell_box {grid_x grid_y x0 y0 x1 y1} {
  set i0 [eco_grid_index $grid_x $x0]
  set i1 [eco_grid_index $grid_x $x1]
  set j0 [eco_grid_index $grid_y $y0]
  set j1 [eco_grid_index $grid_y $y1]
  return [list [lindex $grid_x $i0] [lindex $grid_y $j0] [lindex $grid_x [expr {$i1 + 1}]] [lindex $grid_y [expr {$j1 + 1}]]]
}

# Index of the grid cell that holds a coordinate: the last line at or below
# it, the die's far edge closing the last cell
proc eco_grid_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 2}]
  while {$low < $high} {
    set mid [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $mid] <= $value} {
      set low $mid
    } else {
      set high [expr {$mid - 1}]
    }
  }
  return $low
}

# Cells that are new or have moved or changed master since eco_places
proc eco_changed_cells {places} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] ||
        [dict get $places $name] ne "[$inst getLocation] [$inst getOrient] [eco_footprint [$inst getMaster]]"} {
      lappend changed $inst
    }
  }
  return $changed
}

# Signal nets with a wire shape on any layer within margin (dbu) of any of
# the boxes {x0 y0 x1 y1} (dbu)
proc eco_nets_near {boxes margin} {
  set bin [to_dbu 2.0]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    for {set x [expr {[lindex $box 0] / $bin}]} {$x <= [lindex $box 2] / $bin} {incr x} {
      for {set y [expr {[lindex $box 1] / $bin}]} {$y <= [lindex $box 3] / $bin} {incr y} {
        dict lappend grid $x,$y $box
      }
    }
  }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[eco_shapes_near [eco_wire_shapes $wire] $grid $bin]} {
      lappend nets $net
    }
  }
  return $nets
}

# Whether any of the wire shapes overlaps a box of the binned grid
proc eco_shapes_near {shapes grid bin} {
  foreach shape $shapes {
    lassign $shape via bottom top sx0 sy0 sx1 sy1
    for {set x [expr {$sx0 / $bin}]} {$x <= $sx1 / $bin} {incr x} {
      for {set y [expr {$sy0 / $bin}]} {$y <= $sy1 / $bin} {incr y} {
        if {![dict exists $grid $x,$y]} {
          continue
        }
        foreach box [dict get $grid $x,$y] {
          lassign $box bx0 by0 bx1 by1
          if {$sx1 >= $bx0 && $sx0 <= $bx1 && $sy1 >= $by0 && $sy0 <= $by1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Destroy the wires of the nets; returns how many had one
proc eco_destroy_nets {nets} {
  set destroyed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# The detailed route of a round, then passes on its markers
# In a route of few nets among kept wires, the router mends only the wires
# that it routes: on slice-route-12's slew round it left 266 markers between
# new and kept wires through its last 58 iterations, which did no work.
# Each route therefore stops after ECO_ROUTE_ITERATIONS iterations, and each
# further pass destroys the wires of every net that a marker names, but the
# supplies', and routes again, up to ECO_MARKER_PASSES times.
proc eco_detailed_route {name places} {
  set report $::env(REPORTS_DIR)/5_route_eco_${name}_drc.rpt
  set iterations [expr {[env_var_exists_and_non_empty ECO_ROUTE_ITERATIONS] ? $::env(ECO_ROUTE_ITERATIONS) : 64}]
  set arguments [list -output_drc $report -drc_report_iter_step 5 -droute_end_iter $iterations -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    # As the flow's route step, a marker report every fifth iteration
    if {![catch {detailed_route {*}$arguments} message]} {
      break
    }
    if {$attempt >= 5 || [string first DRT-1231 $message] < 0} {
      error "eco: detailed route of round $name failed: $message"
    }
    # Free the pin that the router named, or else every cell within a wider
    # reach of a changed one
    set pin [eco_unreachable_pin $message]
    if {$pin ne ""} {
      eco_free_pin $pin
    } else {
      puts "eco: the unreachable pin is not in the log; cells within [expr {2.0 * $attempt}] um of a changed cell are freed"
      eco_destroy_neighbours $places [expr {2.0 * $attempt}]
    }
  }
  set passes [expr {[env_var_exists_and_non_empty ECO_MARKER_PASSES] ? $::env(ECO_MARKER_PASSES) : 6}]
  # A pass may run more iterations than the first route (ECO_PASS_ITERATIONS)
  # and free, besides the nets that the markers name, every wire within
  # ECO_MARKER_WINDOW um of a marker
  if {[env_var_exists_and_non_empty ECO_PASS_ITERATIONS]} {
    lset arguments [expr {[lsearch -exact $arguments -droute_end_iter] + 1}] $::env(ECO_PASS_ITERATIONS)
  }
  set window [expr {[env_var_exists_and_non_empty ECO_MARKER_WINDOW] ? $::env(ECO_MARKER_WINDOW) : 0}]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [eco_marker_nets $report] markers nets boxes
    puts "eco: round $name has $markers markers on [llength $nets] nets"
    if {$markers == 0} {
      return
    }
    if {$window > 0} {
      set nets [lsort -unique [concat $nets [eco_nets_near $boxes [to_dbu $window]]]]
    }
    eco_destroy_nets $nets
    puts "eco: round $name, marker pass $pass: wires of [llength $nets] nets routed again"
    detailed_route {*}$arguments
  }
  lassign [eco_marker_nets $report] markers nets
  puts "eco: round $name ends with $markers markers"
}

# Route again the nets that the flow's detailed route left markers on
# Its last iterations work in windows around the markers and keep the rest
# of a net's wire, so a marker against a fixed supply shape can stand through
# every iteration. The nets are routed afresh, with marker passes as in a
# round.
proc eco_mend_markers {report} {
  lassign [eco_marker_nets $report] markers nets
  puts "eco: the route left $markers markers on [llength $nets] signal nets"
  if {$markers == 0} {
    return
  }
  if {![llength $nets]} {
    error "eco: the route's markers name no signal net"
  }
  eco_destroy_nets $nets
  eco_detailed_route mend {}
}

# Markers in a detailed route's report, and the signal nets that they name
proc eco_marker_nets {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: the marker report names a net, $name, that the database has not"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  }
  set markers [regexp -all {violation type:} $text]
  if {[llength $boxes] != $markers} {
    error "eco: $markers markers but [llength $boxes] boxes in $report"
  }
  return [list $markers [dict keys $nets] $boxes]
}

# The pin that the router found no access point for
# The error that detailed_route raises names only its code (DRT-1231); the
# pin is in the message that it logged, so the newest log of the step is read.
proc eco_unreachable_pin {message} {
  if {[string first DRT-1231 $message] < 0} {
    return ""
  }
  set logs [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} \
    [glob -nocomplain $::env(LOG_DIR)/*.log]]
  if {![llength $logs]} {
    return ""
  }
  set handle [open [lindex $logs end]]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  return [expr {[llength $pins] ? [lindex $pins end] : ""}]
}

# Destroy the wires of a pin's net and of its cell's neighbours' nets
# The router found no access point for the pin among the wires that it kept.
proc eco_free_pin {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for the pin $name that the router could not reach"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # With the wire shapes indexed (eco_free_places_begin), only the nets with
  # wires over the cell on the pin layers go; else its neighbours' nets
  if {[info exists ::eco_shapes]} {
    set box [$inst getBBox]
    set margin [to_dbu 0.2]
    set ::eco_blocking [eco_nets_over [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    puts "eco: $name had no access point; its cell's nets and the nets over it are routed again"
    eco_destroy_blocking
    return
  }
  set places [eco_places]
  dict set places [$inst getName] moved
  puts "eco: $name had no access point; its cell's nets and neighbours' nets are routed again"
  eco_destroy_neighbours $places 0.5
}

# Timing figures and threshold-flavour repairs on routed wires

# Slack per corner, data slews and the slowest clock net
proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      # One worst path per group: the slowest of them
      set worst 1e30
      foreach path [find_timing_paths -path_delay $side -corner $corner] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
      }
      puts [format "eco: %s %s at %s %.1f ps, %d failing endpoints" $label $check $corner $worst [llength $ends]]
    }
  }
  set worst 0.0
  set worst_net ""
  foreach net [sta::find_all_clk_nets] {
    set slew [clock_net_slew $net]
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
  puts [format "eco: %s slowest clock net %s at %.1f ps; %d pins over their slew limit" $label $worst_net $worst \
    [sta::max_slew_violation_count]]
}

# Slower flavour of a master, or none: R is the slowest
proc eco_slower {name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Faster flavour of a master, or none: SL is the fastest
proc eco_faster {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [string range $name 0 end-[string length $from]]$to
    }
  }
  return ""
}

# A timer name as a pattern that matches only itself
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Data pins of each path end, from the endpoint back to the launching
# register's output, a port or a macro's output
# The pins are taken from every path end first, since a timing query can
# drop the timer's path ends; the first pin in a clock's network ends a path.
proc eco_data_pins {ends} {
  set paths [lmap end $ends {[$end path] pins}]
  set data_paths {}
  foreach pins $paths {
    set data {}
    foreach pin $pins {
      if {[llength [get_property $pin clocks]]} {
        break
      }
      lappend data $pin
    }
    lappend data_paths $data
  }
  return $data_paths
}

# Whether a cell keeps its master: a level may name the masters that no
# round swaps, as a pattern (::eco_keep_masters)
# A round may also keep named cells (::eco_kept_cells, a dict of timer names)
proc eco_kept {cell} {
  if {[info exists ::eco_kept_cells] && [dict exists $::eco_kept_cells [get_full_name $cell]]} {
    return 1
  }
  return [expr {[info exists ::eco_keep_masters] && [regexp $::eco_keep_masters [get_property $cell ref_name]]}]
}

# Give each named cell its new master; returns how many
proc eco_replace_masters {swaps} {
  dict for {name master} $swaps {
    replace_cell [get_cells [eco_escape $name]] [lindex [get_lib_cells */$master] 0]
  }
  return [dict size $swaps]
}

# Setup by faster flavours on the data path
# Each pass takes the worst path of every endpoint short of the margin, and
# speeds up every cell on it whose output keeps enough hold slack. No cell
# is added. (repair_timing -sequence vt_swap stopped with a crash here.)
proc eco_setup_flavours {margin hold_margin} {
  set swapped 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    # Choose on this pass's paths first: a swap drops the timer's paths
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    set swaps [dict create]
    foreach data [eco_data_pins $ends] {
      foreach pin $data {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        if {[eco_kept $cell]} {
          continue
        }
        set faster [eco_faster [get_property $cell ref_name]]
        if {$faster ne "" && [get_property $pin slack_min] >= $hold_margin + 10.0} {
          dict set swaps [get_full_name $cell] $faster
        }
      }
    }
    set changed [eco_replace_masters $swaps]
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]]
  puts "eco: setup, $swapped flavour swaps, $left endpoints left under $margin ps"
}

# Hold by slower flavours on the data path
# Each pass takes the worst path of every endpoint short of the margin, and
# slows one cell on it, from the launching register on, whose output keeps
# enough setup slack. No cell is added.
proc eco_hold_flavours {margin} {
  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    # Choose on this pass's paths first: a swap drops the timer's paths
    set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    set swaps [dict create]
    foreach data [eco_data_pins $ends] {
      # The launching register first, the endpoint's own cell never
      foreach pin [lreverse [lrange $data 1 end]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $pin direction] ne "output"} {
          continue
        }
        if {[eco_kept $cell]} {
          continue
        }
        set slower [eco_slower [get_property $cell ref_name]]
        if {$slower ne "" && [get_property $pin slack_max] >= $margin + 20.0} {
          dict set swaps [get_full_name $cell] $slower
          break
        }
      }
    }
    set changed [eco_replace_masters $swaps]
    incr swapped $changed
    if {$changed == 0} {
      break
    }
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]]
  puts "eco: hold, $swapped cells slowed, $left endpoints left under $margin ps"
}

# Clock nets split by new buffers

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  lassign [eco_center $a] ax ay
  lassign [eco_center $b] bx by
  return [to_microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc eco_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

# The loads on the farther side of the driver, along the axis on which the
# loads spread most
proc eco_far_side {driver loads} {
  lassign [eco_center $driver] dx dy
  set xs {}
  set ys {}
  foreach pin $loads {
    lassign [eco_center [[sta::sta_to_db_pin $pin] getInst]] lx ly
    lappend xs [expr {$lx - $dx}]
    lappend ys [expr {$ly - $dy}]
  }
  set offsets [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? $xs : $ys}]
  set low [expr {-[tcl::mathfunc::min {*}$offsets]}]
  set high [tcl::mathfunc::max {*}$offsets]
  set side {}
  foreach pin $loads offset $offsets {
    if {($high >= $low && $offset > 0) || ($high < $low && $offset < 0)} {
      lappend side $pin
    }
  }
  return $side
}

# The point halfway between a driver and the centre of some of its loads
proc eco_halfway {driver pins} {
  lassign [eco_center $driver] dx dy
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [eco_center [[sta::sta_to_db_pin $pin] getInst]] lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
  }
  return [list [expr {int(($dx + $sx / [llength $pins]) / 2)}] [expr {int(($dy + $sy / [llength $pins]) / 2)}]]
}

# Split a slow clock net with a new buffer
# A clock gate's output gets the buffer beside the gate, which then drives
# the long wire. Any other net keeps its nearer loads, and its farther ones,
# those over half the farthest load's distance from the driver, move to a
# buffer halfway between the driver and their centre.
proc eco_split_clock_net {net master index {prefix eco_clk}} {
  set driver [eco_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    return 0
  }
  lassign [eco_center $driver] dx dy
  if {[string match ICG* [[$driver getMaster] getName]]} {
    set far $loads
    set x $dx
    set y $dy
  } else {
    set farthest 0.0
    foreach pin $loads {
      set farthest [expr {max($farthest, [eco_distance $driver [[sta::sta_to_db_pin $pin] getInst]])}]
    }
    set far {}
    foreach pin $loads {
      if {[eco_distance $driver [[sta::sta_to_db_pin $pin] getInst]] > 0.5 * $farthest} {
        lappend far $pin
      }
    }
    lassign [eco_halfway $driver $far] x y
    # Far loads on both sides of the driver: the farther side alone moves,
    # along the axis on which they spread most, and a later pass takes the
    # other side
    if {[to_microns [expr {abs($x - $dx) + abs($y - $dy)}]] < 5.0} {
      set side [eco_far_side $driver $far]
      if {[llength $side] == 0 || [llength $side] == [llength $far]} {
        puts [format "%s: %s (%.1f ps) is left: its loads lie around its driver" $prefix [$net getName] [clock_net_slew $net]]
        return 0
      }
      set far $side
      lassign [eco_halfway $driver $far] x y
    }
  }
  set slew [clock_net_slew $net]
  # The new buffer's name gets a number appended where it is taken
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $far \
    -location [list [to_microns $x] [to_microns $y]] -buffer_name ${prefix}buf_$index -net_name ${prefix}net_$index]]
  set over ""
  if {[info exists ::eco_free_places] && $::eco_free_places} {
    set count [llength [eco_place_free $buffer $x $y]]
    set over [format ", on free sites %.1f um off with %d other nets over it" \
      [to_microns [expr {abs([lindex [eco_center $buffer] 0] - $x) + abs([lindex [eco_center $buffer] 1] - $y)}]] $count]
  }
  puts [format "%s: %s (%.1f ps) gets %s at (%.1f, %.1f) um for %d of %d loads%s" \
    $prefix [$net getName] $slew [$buffer getName] [to_microns $x] [to_microns $y] [llength $far] [llength $loads] $over]
  return 1
}

# Clock nets over the target, split in passes until none is left
# New nets are timed on placement estimates, so the target
# (ECO_CLOCK_SLEW) is set below the 70 ps of the requirements.
proc eco_clock_round {} {
  est::set_parasitics_src placement
  set index [clock_split_slow $::env(ECO_CLOCK_SLEW) $::env(ECO_CLOCK_BUFFER) eco_clk 0]
  puts "eco: $index clock buffers added"
}

# Split every clock net whose slowest load is over target ps, in up to four
# passes, with buffers of the named master called PREFIXbuf_N from N = first
# on; returns the next free index
proc clock_split_slow {target buffer prefix first} {
  set master [lindex [get_lib_cells */$buffer] 0]
  set index $first
  for {set pass 1} {$pass <= 4} {incr pass} {
    set slow {}
    foreach net [sta::find_all_clk_nets] {
      if {[clock_net_slew $net] > $target} {
        lappend slow $net
      }
    }
    if {![llength $slow]} {
      break
    }
    foreach net $slow {
      incr index [eco_split_clock_net $net $master $index $prefix]
    }
  }
  return $index
}

# The slow nets on the extracted wires
# A register clock pin over ECO_CLOCK_PIN_SLEW, any other pin over
# ECO_DATA_SLEW, or a clock net whose slowest load is over
# ECO_CLOCK_NET_SLEW (ps, at the slowest corner loaded; with clock_nets 1)
# marks its net; each is returned with 1 for a clock net.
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
proc eco_slew_edits {} {
  set nets [eco_slow_nets 1]
  set swaps [dict create]
  dict for {net clock} $nets {
    set driver [eco_driver $net]
    if {$driver ne "" && [eco_fastest_flavour $driver]} {
      dict set swaps [$driver getName] 1
      # The hold round gives it no slower flavour again
      dict set ::eco_kept_cells [get_full_name [get_cells [$driver getName]]] 1
    }
  }
  set nets [eco_slow_nets [expr {[env_var_equals ECO_CLOCK_NET_BUFFERS 1]}]]
  puts "eco: [dict size $swaps] drivers of slow nets made SLVT, [dict size $nets] nets still slow"
  # A round that places other cells on free sites has begun already; the
  # swaps move no cell, so its rows and shapes hold
  if {!([info exists ::eco_free_places] && $::eco_free_places)} {
    eco_free_places_begin
  }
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

# Flavour swaps on the extracted wires
# A level may name a first step (first), run on the extraction before the
# setup and hold swaps.
proc eco_flavour_round {{first {}}} {
  eco_extract eco_flavours
  eco_report "routed wires"
  set places [eco_places]
  if {$first ne ""} {
    uplevel #0 $first
    eco_report "after $first"
  }
  eco_setup_flavours $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  eco_hold_flavours $::env(ECO_HOLD_MARGIN)
  set moved [llength [eco_changed_cells $places]]
  if {$moved} {
    error "eco: $moved cells were added, moved or given another layout by the flavour round"
  }
  eco_report "after flavour swaps"
}

# New cells on free sites
#
# In the slice's strip, a new cell legalized among the others moved its
# neighbours or sat under their wires, and the router then needed the wires
# of about 34 neighbouring nets an edit (slice-route-12's slew round: 650
# nets for 19 edits, 11,070 markers after the first pass). With
# ::eco_free_places set, each new or resized cell is put on free sites
# instead, where its cell and the others keep their places, chosen for
# nearness and for few wires of other nets on the layers that reach cell
# pins, and only those nets' wires are routed again.

# A wire's shapes, each as {via bottom_layer top_layer xmin ymin xmax ymax}
# (dbu): a segment has via 0 and its layer as both layers, a technology via
# 1 and a via that the router generated 2
proc eco_wire_shapes {wire} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set kind 1
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set kind 2
          set via [$shape getVia]
        }
        lappend shapes [list $kind [$via getBottomLayer] [$via getTopLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        set layer [$shape getTechLayer]
        lappend shapes [list 0 $layer $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Wire shapes on M1, M2 and the vias from them, binned by 2 um, each as
# {net xmin ymin xmax ymax}
proc eco_pin_layer_shapes {} {
  set bin [to_dbu 2.0]
  set index [dict create]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [eco_wire_shapes $wire] {
      lassign $shape via bottom top sx0 sy0 sx1 sy1
      # As recorded runs had it: generated vias are not indexed
      if {$via == 2 || [$bottom getName] ni {M1 M2}} {
        continue
      }
      set record [list $net $sx0 $sy0 $sx1 $sy1]
      for {set x [expr {$sx0 / $bin}]} {$x <= $sx1 / $bin} {incr x} {
        for {set y [expr {$sy0 / $bin}]} {$y <= $sy1 / $bin} {incr y} {
          dict lappend index $x,$y $record
        }
      }
      incr count
    }
  }
  puts "eco: $count wire shapes on M1, M2 and their vias indexed"
  return $index
}

# Nets other than the named ones with wire shapes in ::eco_shapes over a box
proc eco_nets_over {x0 y0 x1 y1 {own {}}} {
  set bin [to_dbu 2.0]
  set nets [dict create]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $::eco_shapes $x,$y]} {
        continue
      }
      foreach record [dict get $::eco_shapes $x,$y] {
        lassign $record net sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1 || [lsearch -exact $own $net] >= 0} {
          continue
        }
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Wire shapes on the pin layers within about 3 um of a point, a measure of
# how crowded the router is there: about 2,000 in the slice's strip, a
# tenth of that in its channels
proc eco_crowding {x y} {
  set bin [to_dbu 2.0]
  set count 0
  for {set i [expr {$x / $bin - 1}]} {$i <= $x / $bin + 1} {incr i} {
    for {set j [expr {$y / $bin - 1}]} {$j <= $y / $bin + 1} {incr j} {
      if {[dict exists $::eco_shapes $i,$j]} {
        incr count [llength [dict get $::eco_shapes $i,$j]]
      }
    }
  }
  return $count
}

# Rows with the spans that cells take, each {row ylo yhi spans}
proc eco_row_spans {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box yMin] [$box yMax] {}]
  }
  set rows [lsort -integer -index 1 $rows]
  set tallest [tcl::mathfunc::max {*}[lmap record $rows {expr {[lindex $record 2] - [lindex $record 1]}}]]
  set starts [lmap record $rows {lindex $record 1}]
  set spans [lrepeat [llength $rows] {}]
  # Cells and hard placement blockages take sites; a soft blockage binds the
  # global placer alone
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    for {set i [eco_row_from $starts [expr {[$box yMin] - $tallest + 1}]]} {$i < [llength $rows]} {incr i} {
      lassign [lindex $rows $i] row ylo yhi
      if {$ylo >= [$box yMax]} {
        break
      }
      if {$yhi <= [$box yMin]} {
        continue
      }
      lset spans $i [concat [lindex $spans $i] [list [list [$box xMin] [$box xMax]]]]
    }
  }
  set ::eco_rows {}
  foreach record $rows span $spans {
    lset record 3 [lsort -integer -index 0 $span]
    lappend ::eco_rows $record
  }
}

# Index of the first row that starts at or above y
proc eco_row_from {starts y} {
  set low 0
  set high [llength $starts]
  while {$low < $high} {
    set mid [expr {($low + $high) / 2}]
    if {[lindex $starts $mid] < $y} {
      set low [expr {$mid + 1}]
    } else {
      set high $mid
    }
  }
  return $low
}

# Put a cell on the free sites of one row, within reach um of (x, y) in dbu,
# that cost least: distance, plus 2 um for each other net with wires over
# the cell on the layers that reach its pins, plus 0.005 um for each wire
# shape near it (eco_crowding). Returns the nets over it.
proc eco_place_free {inst x y {reach 25.0}} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set own [lmap term [$inst getITerms] {expr {[$term getNet] eq "NULL" ? [continue] : [$term getNet]}}]
  set limit [to_dbu $reach]
  set want [expr {$x - $width / 2}]
  set candidates {}
  set index -1
  foreach record $::eco_rows {
    incr index
    lassign $record row ylo yhi spans
    if {$yhi - $ylo != $height || abs(($ylo + $yhi) / 2 - $y) > $limit} {
      continue
    }
    set site [[$row getSite] getWidth]
    set box [$row getBBox]
    set origin [$box xMin]
    set free_from $origin
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
      lassign $span span_lo span_hi
      set free_to [expr {min($span_lo, [$box xMax])}]
      if {$free_to - $free_from >= $width} {
        # The nearest site-aligned place in this gap
        set lo [expr {$origin + (($free_from - $origin + $site - 1) / $site) * $site}]
        set hi [expr {$origin + (($free_to - $width - $origin) / $site) * $site}]
        if {$lo <= $hi} {
          # The nearest place, or the gap's ends; none that leaves a gap of
          # one site beside it, which the legalizer would close
          set near [expr {min(max($origin + (($want - $origin) / $site) * $site, $lo), $hi)}]
          foreach px [lsort -unique -integer [list $near $lo $hi]] {
            if {$px - $free_from == $site || $free_to - $px - $width == $site} {
              continue
            }
            set distance [expr {abs($px + $width / 2 - $x) + abs(($ylo + $yhi) / 2 - $y)}]
            if {$distance <= $limit} {
              lappend candidates [list $distance $px $ylo [$row getOrient] $index]
            }
          }
        }
      }
      set free_from [expr {max($free_from, $span_hi)}]
    }
  }
  if {![llength $candidates]} {
    if {$reach < 100.0} {
      return [eco_place_free $inst $x $y [expr {2.0 * $reach}]]
    }
    error "eco: no free sites for [$inst getName] within $reach um"
  }
  set best {}
  set best_cost 1e30
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
    lassign $candidate distance px py orient index
    set over [eco_nets_over $px $py [expr {$px + $width}] [expr {$py + $height}] $own]
    set cost [expr {$distance + [llength $over] * [to_dbu 2.0] + [eco_crowding [expr {$px + $width / 2}] $py] * [to_dbu 0.005]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $px $py $orient $index $over]
    }
  }
  lassign $best px py orient index over
  # A cell that the round locked moves as well
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $px $py
  # The cell now takes its sites
  set record [lindex $::eco_rows $index]
  lset record 3 [lsort -integer -index 0 [concat [lindex $record 3] [list [list $px [expr {$px + $width}]]]]]
  lset ::eco_rows $index $record
  lappend ::eco_blocking {*}$over
  return $over
}

# Destroy the wires of the nets found over new or moved cells' pins
proc eco_destroy_blocking {} {
  set destroyed [eco_destroy_nets [lsort -unique $::eco_blocking]]
  puts "eco: wires of $destroyed nets over the cells destroyed"
  set ::eco_blocking {}
  return $destroyed
}

# Get ready to place new cells on free sites
proc eco_free_places_begin {} {
  set ::eco_free_places 1
  set ::eco_blocking {}
  set ::eco_shapes [eco_pin_layer_shapes]
  eco_row_spans
}

# ECO rounds on a routed database
#
# Each round extracts the routed wires, makes its edits with every cell that
# was placed before the round locked, legalizes the new and resized cells,
# destroys the wires of every net whose pins changed or moved, and routes
# them again, globally and then in detail.

source $::env(MTR_FLOW)/common/query.tcl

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

# One round: the body makes the edits; the changed nets are routed again
proc eco_round {name body} {
  puts "eco: round $name"
  eco_extract eco_$name
  set before [eco_signatures]
  set places [eco_places]
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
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
  global_route -end_incremental
  eco_destroy_neighbours $places 0.0
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_${name}_drc.rpt -verbose 1} message]} {
      break
    }
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      error "eco: detailed route of round $name failed: $message"
    }
    eco_free_pin $pin
  }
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
  set places [eco_places]
  dict set places [$inst getName] moved
  puts "eco: $name had no access point; its cell's nets and neighbours' nets are routed again"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_destroy_neighbours $places 0.5
}

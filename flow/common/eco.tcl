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

# Pins of one net, each with its cell's place, orientation and master
proc eco_net_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend terms "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]:[[$inst getMaster] getName]"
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

# One round: the body makes the edits; the changed nets are routed again
proc eco_round {name body} {
  puts "eco: round $name"
  eco_extract eco_$name
  set before [eco_signatures]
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
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_${name}_drc.rpt -verbose 1
}

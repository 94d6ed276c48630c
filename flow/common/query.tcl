# Design queries

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Masters of the macros in the block
proc macro_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $names} {
      lappend names [$master getName]
    }
  }
  return $names
}

# Net on one pin of an instance
proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Instance that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  return $driver
}

# Distance in microns as database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Round a position down onto the track grid of a layer
# place_macro rounds to the nearest track, which can push a macro flush
# with the core edge out of the core.
proc track_floor {microns layer} {
  set pitch [to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  return [expr {floor($microns / $pitch + 1e-6) * $pitch}]
}

proc track_ceil {microns layer} {
  set pitch [to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  return [expr {ceil($microns / $pitch - 1e-6) * $pitch}]
}

# Centre of the cells on one pin's net of an instance, the instance left out,
# and their count
proc net_cells_centre {inst pin} {
  set net [pin_net $inst $pin]
  if {$net eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set cell [$term getInst]
    if {$cell eq $inst} {
      continue
    }
    set box [$cell getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$xs eq {}} {
    error "[$inst getName] drives nothing on $pin"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  return [list $x $y [llength $xs]]
}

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

# Target check procedures

# CHECK_LEVEL names the level (slice or top) and CHECK_DB its database.
set level $::env(CHECK_LEVEL)
if {$level ni {slice top}} {
  error "CHECK_LEVEL is $level, not slice or top"
}
set design mtr_$level

# Read the database under test
proc open_database {} {
  set database $::env(CHECK_DB)
  if {![file exists $database]} {
    error "$database is missing"
  }
  puts "Reading $database"
  read_db $database
  return [ord::get_db_block]
}

# Print the verdict line and leave on a failure
proc verdict {name ok figure limit detail} {
  set status [expr {$ok ? "PASS" : "FAIL"}]
  puts "check $name: $status $figure limit $limit ($detail)"
  if {!$ok} {
    exit 1
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells of the level, physical-only cells left out
# Taps, fillers and decaps (class CORE WELLTAP and CORE SPACER) are left out,
# because the filler step adds decaps of every threshold.
proc standard_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] ||
        $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Instances of one master
proc instances_of {block master_name} {
  return [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
}

# Placement blockage at the north-east corner of the die, as {x0 y0 x1 y1}
proc corner_keepout {block} {
  set die [$block getDieArea]
  set found {}
  set found_area 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {$area > $found_area} {
      set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set found_area $area
    }
  }
  if {$found eq ""} {
    error "no placement blockage at the north-east corner of the die"
  }
  return $found
}

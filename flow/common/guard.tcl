# Flow checks after global placement

source $::env(MTR_FLOW)/common/query.tcl

set block [ord::get_db_block]
set failures {}

proc report_item {name problems} {
  upvar failures failures
  if {[llength $problems] == 0} {
    puts "Flow check $name: pass"
    return
  }
  puts "Flow check $name: FAIL"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  lappend failures $name
}

# Read the constraints again and refuse any name that matches nothing
utl::redirectStringBegin
read_sdc $::env(MTR_SDC)
set messages [utl::redirectStringEnd]
report_item constraints [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]

# Require a clock and a delay at every endpoint
# check_setup misses an output port whose delay was never set, so every port
# but the clocks and those held by case analysis must also start or end a
# constrained path.
utl::redirectStringBegin
set clean [check_setup -verbose]
set messages [utl::redirectStringEnd]
set problems [expr {$clean ? {} : [split [string trim $messages] "\n"]}]
foreach terminal [$block getBTerms] {
  if {[$terminal getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$terminal getName]
  set port [get_ports $name]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] in {0 1}} {
    continue
  }
  if {[$terminal getIoType] eq "OUTPUT"} {
    set paths [find_timing_paths -to $port -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $port -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    lappend problems "$name starts or ends no constrained path"
  }
}
report_item endpoints $problems

# Require every macro placed inside the core, on the grid and clear of the others
set core [$block getCoreArea]
set grid [[ord::get_db] getTech]
set grid [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set problems {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend problems "$name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
report_item macros $problems

# Require every supply pin on a supply net, and each supply net joined to its pins
# Cells that placement added have no supply connection until global_connect.
global_connect
set problems {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend problems "[$net getName]: $message"
  }
}
report_item supplies $problems

if {[llength $failures]} {
  error "flow checks failed: $failures"
}

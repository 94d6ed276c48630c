# Placement repair of the test_mode net

# The flow's constraints hold test_mode at 0, and repair_design skips a net
# held constant: it left the top's test_mode net, about 245 fF across the die,
# on the port's driver, with 5.6 ns of slew at SS, and that slew reached the
# ready outputs through the core reset's bypass gate. The case analysis is
# lifted for this stage's repair alone; the next stage reads the constraints
# again.
unset_case_analysis [get_ports test_mode]
puts "pre_resize: test_mode repaired as a signal net"

# Core reset synchronizer above the reachability port
# Its output gates every ready output in the cycle the reset falls. Global
# placement drew it to the lookup pins on the west edge, which left the
# reach_ready output, whose budget leaves 382 ps of the cycle against 512 ps
# for lk_req_ready, 440 um of wire away (-73.5 ps after the global route).
# The synchronizer and its bypass gates start repair instead above
# reach_ready at the height of the lookup pins, so that the long run goes to
# the outputs with the looser budget.
source $::env(MTR_FLOW)/common/query.tcl
set block [ord::get_db_block]
set reach_box [[$block findBTerm reach_ready] getBBox]
set lookup_heights {}
foreach port [$block getBTerms] {
  if {[string match {lk_req_ready*} [$port getName]]} {
    set box [$port getBBox]
    lappend lookup_heights [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {[llength $lookup_heights] == 0} {
  error "pre_resize: no lk_req_ready port"
}
set target_x [expr {([$reach_box xMin] + [$reach_box xMax]) / 2}]
set target_y [expr {round([tcl::mathop::+ {*}$lookup_heights] / double([llength $lookup_heights]))}]

# Collect the synchronizer's registers, their own tie cells and the gates from them to core_reset_n
proc input_drivers {inst} {
  set drivers {}
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver [$term getNet]]
    if {$driver ne ""} {
      lappend drivers [list $driver [llength [[$term getNet] getITerms]]]
    }
  }
  return $drivers
}

proc path_from {inst source depth} {
  if {$inst eq $source} {
    return [list $inst]
  }
  if {$depth == 0} {
    return {}
  }
  foreach driver [input_drivers $inst] {
    set path [path_from [lindex $driver 0] $source [expr {$depth - 1}]]
    if {[llength $path] > 0} {
      return [concat $path [list $inst]]
    }
  }
  return {}
}

set registers {}
foreach name {u_core_reset.stage1$_DFF_PN0_ u_core_reset.stage2$_DFF_PN0_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "pre_resize: no $name"
  }
  lappend registers $inst
}
set reset_net [$block findNet core_reset_n]
if {$reset_net eq "NULL"} {
  error "pre_resize: no net core_reset_n"
}
set gates [path_from [net_driver $reset_net] [lindex $registers 1] 3]
if {[llength $gates] == 0} {
  error "pre_resize: no path from u_core_reset.stage2 to core_reset_n"
}
set reset_cells [concat [list [lindex $registers 0]] $gates]
foreach register $registers {
  foreach driver [input_drivers $register] {
    if {[lindex $driver 1] == 2 && [lsearch -exact $reset_cells [lindex $driver 0]] < 0} {
      lappend reset_cells [lindex $driver 0]
    }
  }
}

# Move them side by side
set offset 0
foreach inst $reset_cells {
  $inst setLocation [expr {$target_x + $offset}] $target_y
  incr offset [[$inst getMaster] getWidth]
}

# Remove the buffers that global placement left on core_reset_n
# They follow the old place, and repair_design would chain the new tree
# through them, so that reach_ready's gate hung behind the west run.
set reset_buffers {}
set nets [list $reset_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    set cell [$term getInst]
    if {![$term isInputSignal] || ![string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    lappend reset_buffers [$cell getName]
    foreach out [$cell getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
}
if {[llength $reset_buffers] > 0} {
  remove_buffers {*}$reset_buffers
}
puts [format "pre_resize: %d core reset cells moved to (%.2f, %.2f) um, %d buffers of core_reset_n removed" [llength $reset_cells] [to_microns $target_x] [to_microns $target_y] [llength $reset_buffers]]

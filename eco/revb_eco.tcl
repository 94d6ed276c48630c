# Rev B hold and slew ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design reva_6_final.odb reva_6_final.sdc
source $::env(MTR_FLOW)/common/eco.tcl
source [file join [file dirname [info script]] revb_repair.tcl]

# Read the Rev B constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time Rev A's extracted wires at each corner
# Nets that the ECO changes get placement estimates, and the others keep
# their extracted wires. With no estimate source, repair_design would time
# new nets without wires (EST-0027); estimate_parasitics before read_spef
# leaves the two in conflict (EST-0104).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/reva_6_final.spef
}
est::set_parasitics_src placement
revb_figures "Rev A"

# Count the level's instances and the cells that the ECO may add
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr instances
  }
}
set budget [expr {int(floor($instances * $::env(REVB_ADDED_PERCENT) / 100.0))}]
puts "eco: $instances instances, at most $budget cells added ($::env(REVB_ADDED_PERCENT)%)"

# The repairs before the route work to a tighter signal slew than the 100 ps
# of the Rev B constraints (REVB_REPAIR_SLEW, ps): on the top's trial, three
# high-fanout nets that the estimates put under 100 ps came out at up to
# 110.4 ps on the routed wires. The routed round reads the constraints again.
if {[env_var_exists_and_non_empty REVB_REPAIR_SLEW]} {
  set_max_transition $::env(REVB_REPAIR_SLEW) [current_design]
  puts "eco: repairs work to a signal slew of $::env(REVB_REPAIR_SLEW) ps"
}

remove_fillers

# Swap slow drivers to faster flavours before the wires are taken
# A flavour swap changes no pin, so its nets keep their wires.
set swapped [revb_swap_flavours 2]

# Take the wires and lock every placed cell
# Incremental global routing starts ahead of the edits, so that it routes
# the nets that they make.
set before [eco_signatures]
source $::env(FASTROUTE_TCL)
# A level's ECO rounds may name their own global-route hooks
# (flow/<level>/eco_hooks.tcl): the top's route step repairs in its hooks,
# and every cell that an ECO adds must count against its budget
set hooks $::env(MTR_FLOW)/$::env(DESIGN_NAME)/eco_hooks.tcl
if {[file exists $hooks]} {
  source $hooks
}
eco_global_route_hook PRE
global_route -start_incremental
set locked [eco_lock]

# Upsize the remaining slow drivers
set resized [revb_upsize 3 $::env(REVB_SLEW_TARGET)]

# Repair hold, then buffer slow nets, then repair the hold that the buffers moved
# Hold comes first so that the slew buffers cannot take the cells that hold
# needs. The last pass may use what is left of the budget.
set added [revb_hold first [expr {$budget / 2}]]
incr added [revb_buffer_slew [expr {$budget - $added - $::env(REVB_HOLD_RESERVE)}]]
incr added [revb_hold last [expr {$budget - $added}]]
revb_figures "Rev B estimate"
puts "eco: $swapped flavour swaps, $resized drivers upsized, $added cells added of $budget allowed"

# Legalize the new and resized cells alone
puts "eco: [eco_release $locked 1] resized cells released for legalization"
detailed_placement -max_displacement {2000 400}
eco_release $locked
check_placement -verbose

# Route the changed nets again
set destroyed [eco_destroy_changed $before]
set unwired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "eco: wires of $destroyed changed nets destroyed, $unwired signal nets without wires"
# The changed nets may cross cells that the full route left at capacity, as
# in the Rev A rounds; the detailed route mends what is left over (the top's
# second trial stopped here with GRT-0116 without it)
global_route -end_incremental -allow_congestion
eco_global_route_hook POST

# Destroy every other wire too, keeping the guides
# The detailed router leaves routed nets alone for its first iterations and
# finds no pin access for them when it rips them up later: on the slice it
# stopped after 70 minutes with DRT-1231 on a flip-flop's SI pin. Set
# REVB_REROUTE_ALL to 0 to route the changed nets alone.
if {![env_var_equals REVB_REROUTE_ALL 0]} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed more nets destroyed, all signal nets routed again"
}

# Refuse a signal net left without wires or guides
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  write_db $::env(RESULTS_DIR)/5_revb_error.odb
  error "eco: [llength $unrouted] nets have neither wires nor guides, first [lindex $unrouted 0]"
}
if {[env_var_equals REVB_DRY_RUN 1]} {
  write_db $::env(RESULTS_DIR)/5_revb_dry.odb
  puts "eco: dry run, no detailed route; the legalized database is 5_revb_dry.odb"
  exit
}

# Route in detail
set route_args [list -output_drc $::env(REPORTS_DIR)/5_revb_route_drc.rpt -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route {*}$route_args} message]} {
  write_db $::env(RESULTS_DIR)/5_revb_error.odb
  error "eco: detailed route failed: $message"
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
check_antennas -report_file $::env(REPORTS_DIR)/5_revb_antennas.log

# Mend setup, hold and slews on the routed wires by flavour swaps alone
revb_routed_round
write_db $::env(RESULTS_DIR)/5_2_route.odb

# Resize and buffer what the flavours left, route those nets again, and
# mend timing by flavours once more (REVB_ROUTED_SLEW_ROUND=0 leaves it out)
if {![env_var_equals REVB_ROUTED_SLEW_ROUND 0] && [llength [revb_slew_violators]]} {
  set before_round [revb_instance_count]
  eco_round revb_slew [list revb_routed_slew_edits [expr {$budget - $added}]]
  incr added [expr {[revb_instance_count] - $before_round}]
  revb_routed_round
  puts "eco: $added cells added of $budget allowed after the routed slew round"
  write_db $::env(RESULTS_DIR)/5_2_route.odb
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the route stage's results for the flow's final stage
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
puts "eco: wrote 5_route.odb and 5_route.sdc"

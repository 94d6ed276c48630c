# Clock-net transition

source [file join [file dirname [info script]] common.tcl]

# Read both corners
# CHECK_SLOW_LIBS and CHECK_FAST_LIBS hold the flow's Liberty lists.
define_corners ss ff
foreach {corner variable} {ss CHECK_SLOW_LIBS ff CHECK_FAST_LIBS} {
  if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
    error "$variable is not set"
  }
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
set block [open_database]

# Read the constraints of the functional mode with the tree built
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# Read the flow's parasitics, or estimate them
# A routed database without its SPEF is estimated from the global route, and
# a placed one from placement.
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
} else {
  set spef [file rootname $::env(CHECK_DB)].spef
}
if {[info exists ::env(CHECK_RC_TCL)]} {
  source $::env(CHECK_RC_TCL)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
proc routed_globally {block} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      return 1
    }
  }
  return 0
}
if {[file exists $spef]} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set parasitics "parasitics from [file tail $spef]"
} elseif {[routed_globally $block]} {
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}
puts "Using $parasitics"

# Collect every pin and port on a clock net
set pins {}
set nets [sta::find_all_clk_nets]
foreach net $nets {
  set sta_net [get_nets [$net getName]]
  lappend pins {*}[get_pins -quiet -of_objects $sta_net]
  foreach port [get_ports -quiet -of_objects $sta_net] {
    lappend pins [sta::get_port_pin $port]
  }
}
if {[llength $pins] == 0} {
  error "no clock net pins found"
}

# Find the worst transition at each corner
set unknown {}
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set worst($corner) -1.0
  set worst_pin($corner) ""
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        if {![string is double -strict $slew]} {
          lappend unknown [get_full_name $pin]
          continue
        }
        if {$slew > $worst($corner)} {
          set worst($corner) $slew
          set worst_pin($corner) [get_full_name $pin]
        }
      }
    }
  }
}

set figure [expr {max($worst(ss), $worst(ff))}]
set ok [expr {$figure <= 70.0 && [llength $unknown] == 0}]
verdict clock_transition $ok [format "%.1f ps" $figure] "70 ps" \
  [format "SS %.1f ps at %s, FF %.1f ps at %s, %d pins on %d clock nets, %s%s" \
     $worst(ss) $worst_pin(ss) $worst(ff) $worst_pin(ff) [llength $pins] [llength $nets] $parasitics \
     [expr {[llength $unknown] ? "; no transition at [lrange [lsort -unique $unknown] 0 4]" : ""}]]

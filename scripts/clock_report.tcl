# Clock tree report

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DATABASE)
puts "Clock report of $database at $corner"

# Read the corner's libraries and the database
# One corner per session, because delays of several loaded corners mix.
if {![info exists ::env(CLOCK_LIBERTY_$corner)] || [llength $::env(CLOCK_LIBERTY_$corner)] == 0} {
  error "no Liberty files are given for corner $corner"
}
suppress_message STA 1212
foreach library $::env(CLOCK_LIBERTY_$corner) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# Read the extracted parasitics, or estimate them where the stage has none
if {$::env(CLOCK_SPEF) ne ""} {
  puts "Reading $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "No SPEF for this stage, estimating parasitics from placement"
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -placement
}

# Read the functional constraints with the built tree
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Sort the clock sinks
# Registers of the level are flip-flops, fakerams are SRAMs, and any other
# block is a hardened partition whose own tree starts at its clock pin.
set macros {}
set macro_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} continue
    foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] {
      dict set macros [get_full_name $cell] [$master getName]
      lappend macro_cells $cell
    }
  }
}
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
    lappend sinks flop $pin
  }
}
if {[llength $macro_cells]} {
  foreach pin [get_pins -of_objects $macro_cells -filter "is_clock"] {
    set master [dict get $macros [get_full_name [get_cells -of_objects $pin]]]
    lappend sinks [expr {[string match fakeram* $master] ? "sram" : "block"}] $pin
  }
}

# Take each sink's latency midway between its early and late arrival
# The derates are symmetric, so the midpoint stands for the underated latency.
set latency {}
foreach {kind pin} $sinks {
  set name [get_full_name $pin]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "$name is reached by [llength $clocks] clocks"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    error "$name has no clock arrival"
  }
  dict set latency [get_name $clocks] $kind $name [expr {($early + $late) / 2.0}]
}
if {![dict size $latency]} {
  error "no clock reaches a sink"
}

# Refuse a clock without a tree
# Before clock tree synthesis every sink hangs on the port's own net.
foreach clock [dict keys $latency] {
  foreach source [get_property [get_clocks $clock] sources] {
    set terminal [$block findBTerm [get_full_name $source]]
    if {$terminal eq "NULL" || [$terminal getNet] eq "NULL"} continue
    set direct 0
    foreach pin [get_pins -quiet -of_objects [get_nets [[$terminal getNet] getName]]] {
      foreach kind {flop sram block} {
        if {[dict exists $latency $clock $kind [get_full_name $pin]]} {
          incr direct
        }
      }
    }
    if {$direct} {
      error "$clock has no tree: $direct sinks hang on the net of port [get_full_name $source]"
    }
  }
}

# Report each clock
# The SRAM clock pins must arrive at least 45 ps before the flip-flops' mean at FF,
# so that the fakerams' hold is met without buffers on their inputs.
set sram_early_limit 45.0
set verdict PASS
set checked 0
set summary {}
foreach clock [dict keys $latency] {
  if {![dict exists $latency $clock flop]} {
    error "$clock reaches no flip-flop"
  }
  set flops [dict get $latency $clock flop]
  set values [lsort -real [dict values $flops]]
  set count [llength $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set order [lsort -real -stride 2 -index 1 $flops]
  puts "\nClock $clock at $corner, $count flip-flops"
  puts [format "  insertion delay  min %.1f  mean %.1f  max %.1f ps" $low $mean $high]
  puts [format "  skew at the flip-flops %.1f ps, earliest %s, latest %s" [expr {$high - $low}] [lindex $order 0] [lindex $order end-1]]
  set line [format "clock_report level=%s corner=%s clock=%s flops=%d insertion_min_ps=%.1f insertion_mean_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f" \
    $level $corner $clock $count $low $mean $high [expr {$high - $low}]]

  foreach kind {sram block} {
    if {![dict exists $latency $clock $kind]} continue
    puts "  [expr {$kind eq {sram} ? {SRAM} : {block}}] clock pins against the flip-flops' mean"
    set least ""
    dict for {name value} [dict get $latency $clock $kind] {
      set early [expr {$mean - $value}]
      puts [format "    %-40s arrival %7.1f ps  early by %6.1f ps" $name $value $early]
      if {$least eq "" || $early < $least} {
        set least $early
      }
    }
    append line [format " %ss=%d %s_early_ps=%.1f" $kind [dict size [dict get $latency $clock $kind]] $kind $least]
    if {$kind eq "sram" && $corner eq "FF"} {
      set result [expr {$least >= $sram_early_limit ? "PASS" : "FAIL"}]
      append line [format " limit_ps=%.0f %s" $sram_early_limit $result]
      set checked 1
      if {$result eq "FAIL"} {
        set verdict FAIL
      }
    }
  }
  lappend summary $line
}

# Time hold at the SRAM inputs with 10 ps of uncertainty, as Rev A reports
if {$corner eq "FF" && $checked} {
  set sram_cells {}
  dict for {name master} $macros {
    if {[string match fakeram* $master]} {
      lappend sram_cells [get_cells $name]
    }
  }
  set sram_inputs {}
  foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend sram_inputs $pin
    }
  }
  set_clock_uncertainty -hold 10 [all_clocks]
  puts "\nHold at [llength $sram_inputs] SRAM input pins with 10 ps of uncertainty"
  report_checks -path_delay min -to $sram_inputs -group_path_count 5 -endpoint_path_count 1 -format end
  set ends [find_timing_paths -path_delay min -to $sram_inputs]
  if {![llength $ends]} {
    error "no hold check reaches an SRAM input pin"
  }
  set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
  set result [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  lappend summary [format "clock_report level=%s corner=%s sram_hold_slack_ps=%.1f uncertainty_ps=10 %s" $level $corner $slack $result]
  if {$result eq "FAIL"} {
    set verdict FAIL
  }
}

puts ""
foreach line $summary {
  puts $line
}
if {$corner eq "FF"} {
  if {!$checked} {
    error "no SRAM clock pin found, so the early arrival is not checked"
  }
  puts "clock_report level=$level corner=$corner $verdict"
  if {$verdict ne "PASS"} {
    exit 1
  }
} else {
  puts "clock_report level=$level corner=$corner (the SRAM limits apply at FF)"
}

# Pin edges and layers

source [file join [file dirname [info script]] common.tcl]
set block [open_database]
set die [$block getDieArea]

proc pin_edges {port} {
  upvar #0 die die
  set edges {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
    }
  }
  return [lsort -unique $edges]
}

proc pin_layers {port} {
  set layers {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Span of the pins of one port along its edge, in database units
proc pin_span {port} {
  set low {}
  set high {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend low [$box xMin]
      lappend high [$box xMax]
    }
  }
  return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# Give each port group its edge, layer and stretch of that edge
# The top's south pins lie under the east column, east of every slice, and
# its north pins west of the keep-out.
if {$level eq "slice"} {
  set groups {signal {*} south M5 {}}
} else {
  set slices [instances_of $block mtr_slice]
  if {[llength $slices] == 0} {
    error "no mtr_slice instance in the database"
  }
  set east_column [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
  set keepout_left [lindex [corner_keepout $block] 0]
  set groups [list \
    lookup {lk_* core_clk core_rst_n} west M4 {} \
    reachability {reach_* link_up*} south M7 [list $east_column [$die xMax]] \
    register {reg_* irq cfg_clk cfg_rst_n scan_* test_mode} north M7 [list [$die xMin] $keepout_left]]
}

# Check every signal port against its group
set checked 0
set misplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  set group ""
  foreach {group_name patterns edge layer stretch} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $group_name
        break
      }
    }
    if {$group ne ""} break
  }
  incr checked
  if {$group eq ""} {
    lappend misplaced "$name in no group"
    continue
  }
  if {[llength [$port getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edges [pin_edges $port]
  set layers [pin_layers $port]
  set ok [expr {$edges eq $edge && $layers eq $layer}]
  if {$ok && $stretch ne ""} {
    lassign [pin_span $port] low high
    set ok [expr {$low >= [lindex $stretch 0] && $high <= [lindex $stretch 1]}]
  }
  if {!$ok} {
    lappend misplaced "$name on [expr {$edges eq "" ? "no edge" : $edges}] [join $layers /]"
  }
}

set rules [join [lmap {group_name patterns edge layer stretch} $groups {
  string cat "$group_name $edge $layer" [expr {$stretch eq "" ? "" : [format " %.1f-%.1f um" [microns [lindex $stretch 0]] [microns [lindex $stretch 1]]]}]
}] ", "]
verdict pin_edges [expr {$checked > 0 && [llength $misplaced] == 0}] "[llength $misplaced] of $checked pins off" 0 \
  "$rules[expr {[llength $misplaced] ? "; off: [join [lrange $misplaced 0 4] {, }]" : ""}]"

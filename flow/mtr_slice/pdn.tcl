# Slice power grid

source $::env(MTR_FLOW)/common/query.tcl

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, with the block's supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 1.5
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $::env(SLICE_M5_PITCH) -offset $m5_offset

# One more M5 pair in each channel and at the east edge
# On the wider pitch a channel can fall between two pairs, and its rails
# then reach a strap only at the channel's foot, where the SRAM clock buffers
# at the north edge are furthest from it. A pair is added where no pair on
# the pitch lies within 1 um.
set core [[ord::get_db_block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set spans {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
  }
}
set centres {}
set reach $core_left
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {$left - $reach > 4.0} {
    lappend centres [expr {($reach + $left) / 2}]
  }
  set reach [expr {max($reach, $right)}]
}
lappend centres [expr {$core_right - 1.0}]
foreach centre $centres {
  set offset [expr {$centre - $m5_width - $m5_spacing / 2 - $core_left}]
  set nearest [expr {$m5_offset + round(($offset - $m5_offset) / $::env(SLICE_M5_PITCH)) * $::env(SLICE_M5_PITCH)}]
  if {abs($offset - $nearest) < 1.0} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $::env(SLICE_M5_PITCH) -offset $offset -number_of_straps 1
  puts [format "pdn: M5 pair added at x %.3f um" $centre]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach each SRAM's M4 supply pins from the M5 straps that cross it
define_pdn_grid -name sram -macro -voltage_domains CORE -cells [macro_masters] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

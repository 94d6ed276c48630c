# Top macro placement

source $::env(MTR_FLOW)/common/query.tcl

set slices [instances_of mtr_slice]
set masks [instances_of fakeram7_128x64]
if {[llength $slices] != 4 || [llength $masks] != 2} {
  error "expected four slices and two mask SRAMs, found $slices and $masks"
}

# Derive the columns and the spine from the core and the slice size
# The west column holds the lookup ingress and output registers, the plain
# channel between the slices of a row is 10 um, and the east column keeps
# the rest of the width for the keep-out, the intake and the mask SRAMs.
set core [[ord::get_db_block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [to_microns [$slice_master getWidth]]
set slice_height [to_microns [$slice_master getHeight]]
set west_column 15.0
set channel 10.0
set x_west [expr {$core_left + $west_column}]
set x_east [track_floor [expr {$x_west + $slice_width + $channel}] M4]
set spine [expr {$core_top - $core_bottom - 2 * $slice_height}]
set east_column [expr {$core_right - $x_east - $slice_width}]
puts "Top columns: west $west_column um, channel $channel um, east $east_column um, spine $spine um"

proc place_block {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Place the slices in two rows with their pins on the spine
# The south row is mirrored about the x axis, so its south-edge pins face north.
lassign $slices north_west south_west north_east south_east
set y_north [track_floor [expr {$core_top - $slice_height}] M4]
place_block $north_west $x_west $y_north R0
place_block $south_west $x_west [track_ceil $core_bottom M4] MX
place_block $north_east $x_east $y_north R0
place_block $south_east $x_east [track_ceil $core_bottom M4] MX

# Stack the mask SRAMs on the east edge beside the spine
# Their pins face west into the east column, where the intake and the
# recompute read them.
set mask_master [[lindex $masks 0] getMaster]
set x_mask [expr {$core_right - [to_microns [$mask_master getWidth]]}]
set spine_middle [expr {$core_bottom + $slice_height + $spine / 2}]
set mask_height [to_microns [$mask_master getHeight]]
place_block [lindex $masks 0] $x_mask [expr {$spine_middle + 1.08}] R0
place_block [lindex $masks 1] $x_mask [expr {$spine_middle - 1.08 - $mask_height}] R0

# Slice macro placement

source $::env(MTR_FLOW)/common/query.tcl

# Pair the link-set SRAMs by their shared write data
# Banks A and B of one index parity take the same slot data, so the SRAMs
# that share wd_in nets form one pair.
set pairs [dict create]
foreach inst [instances_of fakeram_256x128] {
  dict lappend pairs [[pin_net $inst {wd_in[0]}] getName] $inst
}
set pairs [lsort -command {apply {{a b} {compare_names [lindex $a 0] [lindex $b 0]}}} [dict values $pairs]]
set members [instances_of fakeram_256x64]
if {[llength $pairs] != 2 || [llength [join $pairs]] != 4 || [llength $members] != 2} {
  error "expected two link-set pairs and two member SRAMs, found $pairs and $members"
}
lassign $pairs low_pair high_pair
lassign $low_pair a0 b0
lassign $high_pair a1 b1
lassign $members member0 member1

# Read the core and the macro sizes
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_right [to_microns [$core xMax]]
set core_top [to_microns [$core yMax]]
set core_width [to_microns [$core dx]]
set sram_master [$a0 getMaster]
set sram_width [to_microns [$sram_master getWidth]]
set sram_height [to_microns [$sram_master getHeight]]
set member_height [to_microns [[$member0 getMaster] getHeight]]
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

# Leave a gap between stacked SRAMs
# Abutted SRAMs left an M4 spacing marker between the upper one's pins and
# the lower one's edge.
set stack_gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  $blockage setSoft
}

# A mirrored SRAM (MY) has its pins on its east side.
set arrangement $::env(SLICE_ARRANGEMENT)
puts "Slice macro arrangement: $arrangement"
switch $arrangement {
  side {
    # Stack each pair on a side edge, facing the centre
    # A0 over B0 on the west edge and A1 over B1 on the east edge face one
    # central logic region that meets the pin edge. The member SRAMs stand
    # one over the other at the north of that region, M0 facing the west
    # pair and M1 the east pair.
    set upper [track_floor [expr {$core_top - $sram_height}] M4]
    set lower [track_floor [expr {$upper - $stack_gap - $sram_height}] M4]
    set x_east [expr {$core_right - $sram_width}]
    place_sram $a0 $core_left $upper MY
    place_sram $b0 $core_left $lower MY
    place_sram $a1 $x_east $upper R0
    place_sram $b1 $x_east $lower R0
    set x_member [expr {($core_left + $core_right - $sram_width) / 2}]
    set member_upper [track_floor [expr {$core_top - $member_height}] M4]
    place_sram $member0 $x_member $member_upper R0
    place_sram $member1 $x_member [track_floor [expr {$member_upper - $stack_gap - $member_height}] M4] MY
  }
  row {
    # Stand the six SRAMs in a row along the north edge
    # A0 and B0 face each other across the west channel and A1 and B1
    # across the east one, and the member column faces the centre channel,
    # with the logic region under the row across the full width. The pair
    # channels get three tenths of the free width each.
    set free_width [expr {$core_width - 5 * $sram_width - $back_gap}]
    set side_channel [expr {0.3 * $free_width}]
    # SLICE_SIDE_CHANNEL (um), where set, fixes the pair channels' width
    # and gives the centre channel the rest
    if {[env_var_exists_and_non_empty SLICE_SIDE_CHANNEL]} {
      set side_channel $::env(SLICE_SIDE_CHANNEL)
    }
    set centre_channel [expr {$free_width - 2 * $side_channel}]
    puts "Slice channels: $side_channel um, $centre_channel um, $side_channel um"
    set row_bottom [track_floor [expr {$core_top - $sram_height}] M4]
    set x_b0 [expr {$core_left + $sram_width + $side_channel}]
    set x_member [expr {$x_b0 + $sram_width + $centre_channel}]
    set x_a1 [expr {$x_member + $sram_width + $back_gap}]
    set x_b1 [expr {$x_a1 + $sram_width + $side_channel}]
    place_sram $a0 $core_left $row_bottom MY
    place_sram $b0 $x_b0 $row_bottom R0
    set member_upper [track_floor [expr {$core_top - $member_height}] M4]
    place_sram $member0 $x_member $member_upper R0
    place_sram $member1 $x_member [track_floor [expr {$member_upper - $stack_gap - $member_height}] M4] R0
    place_sram $a1 $x_a1 $row_bottom MY
    place_sram $b1 $x_b1 $row_bottom R0

    # Keep the placer's logic out of the upper pair channels
    # Logic that the placer gathered high in a channel talked to the strip
    # over the SRAMs, where only M5 and M6 are free. The lower halves hold
    # each pair's read multiplexers beside its read data pins.
    set channel_bottom [expr {$row_bottom + 0.5 * $sram_height}]
    soft_blockage [expr {$core_left + $sram_width}] $channel_bottom $x_b0 $core_top
    soft_blockage [expr {$x_a1 + $sram_width}] $channel_bottom $x_b1 $core_top

    # Keep the placer's logic out of the whole centre channel
    # Logic that the placer gathered low in the centre channel talked to the
    # strip across the row's lower edge, where only M3 in the channels and
    # M5 over the SRAMs run vertically, and the global route did not clear
    # its overflow there (runs/slice_floorplan.rst). Only the member SRAMs'
    # buses then cross the centre channel's mouth.
    soft_blockage [expr {$x_b0 + $sram_width}] $row_bottom $x_member $core_top
  }
  flank {
    # Face each pair across a channel under the north edge
    # A0 and A1 stand at the north corners and B0 and B1 back to back in
    # the centre, so each pair has its own channel that opens onto the
    # logic region below. The member SRAMs stand at the south corners under
    # A0 and A1, facing that region.
    set free_width [expr {$core_width - 4 * $sram_width - $back_gap}]
    set channel [expr {0.5 * $free_width}]
    puts "Slice pair channels: $channel um"
    set row_bottom [track_floor [expr {$core_top - $sram_height}] M4]
    set x_b0 [expr {$core_left + $sram_width + $channel}]
    set x_b1 [expr {$x_b0 + $sram_width + $back_gap}]
    set x_a1 [expr {$core_right - $sram_width}]
    place_sram $a0 $core_left $row_bottom MY
    place_sram $b0 $x_b0 $row_bottom R0
    place_sram $b1 $x_b1 $row_bottom MY
    place_sram $a1 $x_a1 $row_bottom R0
    set member_top [expr {$row_bottom - $stack_gap}]
    set member_bottom [track_floor [expr {$member_top - $member_height}] M4]
    place_sram $member0 $core_left $member_bottom MY
    place_sram $member1 $x_a1 $member_bottom R0
  }
  default {
    error "unknown slice macro arrangement $arrangement"
  }
}

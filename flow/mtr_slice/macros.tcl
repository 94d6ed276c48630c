# Slice macro row

source $::env(MTR_FLOW)/common/query.tcl

# Pair the link-set SRAMs by their shared write data
# Banks A and B of one index parity take the same slot data, so the SRAMs
# that share wd_in nets form one pin channel.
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

# Size the channels
# The fold sits in the centre channel, so it gets half of the free width and
# the two link-set channels a quarter each.
set core [[ord::get_db_block] getCoreArea]
set core_left [to_microns [$core xMin]]
set core_top [to_microns [$core yMax]]
set core_width [to_microns [$core dx]]
set sram_master [[lindex $low_pair 0] getMaster]
set sram_width [to_microns [$sram_master getWidth]]
set sram_height [to_microns [$sram_master getHeight]]
set member_height [to_microns [[[lindex $members 0] getMaster] getHeight]]
set back_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]
set free_width [expr {$core_width - 5 * $sram_width - $back_gap}]
set side_channel [expr {0.25 * $free_width}]
set centre_channel [expr {0.5 * $free_width}]
puts "Slice channels: $side_channel um, $centre_channel um, $side_channel um"

# Place the row along the north edge
# A mirrored SRAM has its pins on its east side, so A0 and B0 face each other
# across the west channel and A1 and B1 across the east one. The member column
# and A1 stand back to back with a gap of two row halos, which place_macro
# needs to snap both onto their pin tracks.
set row_bottom [track_floor [expr {$core_top - $sram_height}] M4]
set x_a0 $core_left
set x_b0 [expr {$x_a0 + $sram_width + $side_channel}]
set x_member [expr {$x_b0 + $sram_width + $centre_channel}]
set x_a1 [expr {$x_member + $sram_width + $back_gap}]
set x_b1 [expr {$x_a1 + $sram_width + $side_channel}]

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

place_sram [lindex $low_pair 0] $x_a0 $row_bottom MY
place_sram [lindex $low_pair 1] $x_b0 $row_bottom R0
place_sram [lindex $members 0] $x_member [expr {$row_bottom + $member_height}] R0
place_sram [lindex $members 1] $x_member $row_bottom R0
place_sram [lindex $high_pair 0] $x_a1 $row_bottom MY
place_sram [lindex $high_pair 1] $x_b1 $row_bottom R0

# Keep the placer's logic out of the upper pair channels
# Logic that the placer gathered between a pair's SRAMs talked to the centre
# channel over B0 or A1, where M6 is the only free horizontal layer, and the
# crossing overflowed global routing. Soft blockages keep global placement
# out of each pair channel above the SRAMs' read data pins, so that the pair's
# read muxes stay beside those pins while the rest sits in the south strip and
# its wires rise in the channel. Repair and legalization may still use them.
set read_top 0.0
foreach mterm [$sram_master getMTerms] {
  if {[string match {rd_out*} [$mterm getName]]} {
    set read_top [expr {max($read_top, [to_microns [[$mterm getBBox] yMax]])}]
  }
}
if {$read_top == 0.0} {
  error "found no rd_out pins on [$sram_master getName]"
}
set block [ord::get_db_block]
set core_top_dbu [[$block getCoreArea] yMax]
set blockage_bottom [expr {$row_bottom + $read_top}]
foreach {west_edge east_edge} [list [expr {$x_a0 + $sram_width}] $x_b0 [expr {$x_a1 + $sram_width}] $x_b1] {
  set blockage [odb::dbBlockage_create $block [to_dbu $west_edge] [to_dbu $blockage_bottom] [to_dbu $east_edge] $core_top_dbu]
  $blockage setSoft
}
puts "Slice pair channels: soft placement blockages from [format %.2f $blockage_bottom] um to the core top"

# Keep the placer's logic out of the centre channel
# With the fold's logic in the centre channel, 1,720 nets crossed the
# channel's 42 um mouth into the south strip, only 15 of them from the member
# SRAMs, and the global route stayed one vertical track over capacity along
# the mouth. A soft blockage over the whole channel leaves only the member
# SRAMs' pins to cross it.
set blockage [odb::dbBlockage_create $block [to_dbu [expr {$x_b0 + $sram_width}]] [to_dbu $row_bottom] [to_dbu $x_member] $core_top_dbu]
$blockage setSoft
puts "Slice centre channel: soft placement blockage from [format %.2f $row_bottom] um to the core top"

# PLL keep-out

source $::env(MTR_FLOW)/common/query.tcl

# Keep out 60 x 50 um at the north-east corner of the die
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [expr {[$die xMax] - [to_dbu 60]}]
set y0 [expr {[$die yMax] - [to_dbu 50]}]
set x1 [$die xMax]
set y1 [$die yMax]

# Block placement
odb::dbBlockage_create $block $x0 $y0 $x1 $y1

# Block M1 to M7, leaving M8 and M9 to the power grid above it
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
}

# Cut the rows short of it, so that no tap or filler lands inside
set halo [to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0 - $halo} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($x0 - $halo - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
  }
}
puts "Keep-out: [to_microns [expr {$x1 - $x0}]] x [to_microns [expr {$y1 - $y0}]] um at the north-east corner"

# Plain channels between the two slices of each row
# No cell stands in a channel: each is blocked for placement, and the rows
# that cross it are split at its edges, so that no tap or filler lands there.
proc split_rows {block x0 y0 x1 y1} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $origin_x) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end_x - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

set slices [instances_of mtr_slice]
set channels 0
foreach west $slices {
  set west_box [$west getBBox]
  set east ""
  foreach other $slices {
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$west_box xMax] || [$other_box yMin] >= [$west_box yMax] || [$other_box yMax] <= [$west_box yMin]} {
      continue
    }
    if {$east eq "" || [$other_box xMin] < [[$east getBBox] xMin]} {
      set east $other
    }
  }
  if {$east eq ""} {
    continue
  }
  set east_box [$east getBBox]
  set x0 [$west_box xMax]
  set x1 [$east_box xMin]
  set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
  set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  split_rows $block $x0 $y0 $x1 $y1
  incr channels
}
if {$channels != 2} {
  error "expected two plain channels between the slices, found $channels"
}
puts "Plain channels: $channels blocked, rows split at their edges"

# North-east keep-out

source [file join [file dirname [info script]] common.tcl]
set block [open_database]
lassign [corner_keepout $block] x0 y0 x1 y1
set width [microns [expr {$x1 - $x0}]]
set height [microns [expr {$y1 - $y0}]]

# Find instances inside
set cells {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
    lappend cells [$inst getName]
  }
}

# Count shapes on M1 to M7 inside
# A via counts by its lower layer, so a via from M8 down to M7 counts and
# one between M8 and M9 does not.
proc low_layer {layer via} {
  if {$via ne "NULL"} {
    set layer [$via getBottomLayer]
  }
  if {$layer eq "NULL"} {
    return 0
  }
  set level [$layer getRoutingLevel]
  return [expr {$level >= 1 && $level <= 7}]
}

proc via_of {box} {
  if {![$box isVia]} {
    return NULL
  }
  set via [$box getTechVia]
  return [expr {$via ne "NULL" ? $via : [$box getBlockVia]}]
}

set shapes {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $x0 $y0 $x1 $y1] && [low_layer [$box getTechLayer] [via_of $box]]} {
        lappend shapes "[$net getName] special"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![overlaps $shape $x0 $y0 $x1 $y1]} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set inside [low_layer NULL $via]
      } else {
        set inside [low_layer [$shape getTechLayer] NULL]
      }
      if {$inside} {
        lappend shapes "[$net getName] wire"
      }
    }
  }
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $x0 $y0 $x1 $y1] && [low_layer [$box getTechLayer] NULL]} {
        lappend shapes "[$port getName] pin"
      }
    }
  }
}
foreach fill [$block getFills] {
  set box [odb::new_Rect]
  $fill getRect $box
  if {[overlaps $box $x0 $y0 $x1 $y1] && [low_layer [$fill getTechLayer] NULL]} {
    lappend shapes "fill"
  }
}

set sized [expr {$width >= 60.0 && $height >= 50.0}]
set ok [expr {$sized && [llength $cells] == 0 && [llength $shapes] == 0}]
verdict keepout $ok "[llength $cells] cells, [llength $shapes] M1-M7 shapes" "none in 60 x 50 um" \
  [format "%.2f x %.2f um at (%.2f, %.2f)%s%s" $width $height [microns $x0] [microns $y0] \
     [expr {[llength $cells] ? "; cells: [join [lrange $cells 0 4] {, }]" : ""}] \
     [expr {[llength $shapes] ? "; shapes: [join [lrange [lsort -unique $shapes] 0 4] {, }]" : ""}]]

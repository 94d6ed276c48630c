# Scan chain order by clock leaf

# Reorder each chain segment so that neighbours share a clock leaf
# The chains were stitched by place before the tree existed, so many shift
# steps crossed between leaves, and between gated and free branches, with up
# to 100 ps of skew on a direct QN to SI wire. Flops of one leaf now follow
# each other, leaves in the order that the chain first met them. The last flop
# of a segment stays last, because it was chosen not to be a synchronizer's
# first stage, and the first flop's input net is kept.
source $::env(MTR_FLOW)/common/query.tcl
source $::env(MTR_FLOW)/common/scan.tcl
set block [ord::get_db_block]

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Trace a scan input back through buffers to the flop that feeds it
proc scan_feeder {term} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[scan_is_flop $driver]} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set term [$driver findITerm A]
  }
  return ""
}

# Link every flop to its successor
set next [dict create]
set firsts {}
foreach inst [$block getInsts] {
  if {[scan_is_flop $inst]} {
    set feeder [scan_feeder [$inst findITerm SI]]
    if {$feeder eq ""} {
      lappend firsts $inst
    } else {
      dict set next [$feeder getName] $inst
    }
  }
}

# Reorder and reconnect each segment
set moved 0
foreach first $firsts {
  set order [list $first]
  while {[dict exists $next [[lindex $order end] getName]]} {
    lappend order [dict get $next [[lindex $order end] getName]]
  }
  set last [lindex $order end]
  set groups [dict create]
  foreach inst [lrange $order 0 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set reordered [concat {*}[dict values $groups] [list $last]]

  set source [[$first findITerm SI] getNet]
  foreach inst $reordered {
    set input [$inst findITerm SI]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
    set source [[$inst findITerm QN] getNet]
  }
  puts "Scan segment from [$first getName]: [llength $order] flops on [expr {[dict size $groups] + 1}] clock nets"
}

# Remove buffers that now drive nothing
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "Scan reorder: $moved scan inputs moved, $removed buffers removed"

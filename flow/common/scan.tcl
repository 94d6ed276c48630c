# Scan helpers

# Scan flip-flops of the block
proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc compare_x {a b} {
  return [expr {[center_x $a] - [center_x $b]}]
}

# Split flops into bands of equal count from west to east
proc scan_bands {flops count} {
  set sorted [lsort -command compare_x $flops]
  set bands {}
  set total [llength $sorted]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    lappend bands [lrange $sorted $first $last]
  }
  return $bands
}

# Order a band up and down in an even number of strips
# The chain then starts and ends at the south edge, next to the scan pins.
proc scan_order {flops strip_width} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap inst $flops {center_x $inst}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set strips [expr {2 * max(1, round($width / (2.0 * [to_dbu $strip_width])))}]
  set keyed {}
  foreach inst $flops {
    set strip [expr {min($strips - 1, int(($strips * ([center_x $inst] - $left)) / $width))}]
    set y [center_y $inst]
    lappend keyed [list $strip [expr {$strip % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Net driven by a flop, created when the output is unused
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return $net
}

# Take a port off its tie cell, removing the cell when nothing else uses it
proc scan_free_output {port} {
  set net [$port getNet]
  $port disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] > 0} {
    # Rename a net that keeps the port's name
    # write_verilog writes it under the port's own name, which then has two
    # drivers in the netlist (a slice chain's output and the chain's last flop).
    if {[$net getName] eq [$port getName]} {
      $net rename "[regsub {\[(\d+)\]$} [$port getName] {_\1}]_link"
    }
    return
  }
  foreach term [$net getITerms] {
    set driver [$term getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# Connect one chain from an input net through the flops to an output port
proc scan_connect {source flops sink_port} {
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [scan_output_net $inst]
  }
  scan_free_output $sink_port
  $sink_port connect $source
}

# Clock port that reaches a clock pin through buffers and clock gates
proc clock_root {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set term [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [lindex [lmap t [$inst getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}] 0]}]
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_sequential {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Registers in the fan-in of a flop's data input, through logic only
proc data_sources {inst} {
  set sources {}
  set seen {}
  set pending [list [$inst findITerm D]]
  set steps 0
  while {[llength $pending] && [incr steps] < 5000} {
    set pending [lassign $pending term]
    set net [$term getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set source [$driver getInst]
      if {[is_sequential $source] || [[$source getMaster] isBlock]} {
        lappend sources $source
      } else {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} { lappend pending $input }
        }
      }
    }
  }
  return $sources
}

# Whether a flop captures from another clock, as a synchronizer's first stage does
proc captures_across {inst} {
  set own [clock_root [$inst findITerm CLK]]
  foreach source [data_sources $inst] {
    if {[[$source getMaster] isBlock]} continue
    set other [clock_root [$source findITerm CLK]]
    if {$other ne "" && $other ne $own} {
      return 1
    }
  }
  return 0
}

# Move a flop that captures within its own clock to the end of the chain
# A chain that ends on a synchronizer's first stage would carry a
# metastable value to the scan output.
proc scan_safe_tail {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![captures_across $inst]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "every flop of the chain captures from another clock"
}

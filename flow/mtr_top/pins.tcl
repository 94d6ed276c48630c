# Top pin constraints

source $::env(MTR_FLOW)/common/query.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set slice_height [to_microns [[[lindex [instances_of mtr_slice] 0] getMaster] getHeight]]
set spine_middle [expr {[to_microns [$core yMin]] + $slice_height + ([to_microns [$core dy]] - 2 * $slice_height) / 2}]
set die_right [to_microns [$die xMax]]

proc ports_matching {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

# Put lookups, core clock and core reset on the west edge, centred on the spine
# The 570 pins need about 55 um at two M4 tracks each.
set west [ports_matching {lk_* core_clk core_rst_n}]
set_io_pin_constraint -region left:[expr {$spine_middle - 40}]-[expr {$spine_middle + 40}] -pin_names $west

# Put reachability and link state on the south edge under the east column
set south [ports_matching {reach_* link_up*}]
set_io_pin_constraint -region bottom:[expr {$die_right - 63}]-[expr {$die_right - 2}] -pin_names $south

# Put the register port, interrupt, cfg_clk, cfg_rst_n and test pins on the
# north edge west of the keep-out, above the north-east slice
set north [ports_matching {reg_* irq cfg_clk cfg_rst_n scan_* test_mode}]
set_io_pin_constraint -region top:[expr {$die_right - 190}]-[expr {$die_right - 62}] -pin_names $north

# Keep each wide bus in bit order
foreach bus {lk_req_group lk_rsp_links reach_mask link_up reg_addr reg_wdata reg_rdata} {
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary [ports_matching [list "$bus\\\[*"]]]
}

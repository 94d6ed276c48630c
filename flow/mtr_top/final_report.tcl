# Top final report setup

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero and which stops the drop analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Names that the parasitics file cannot carry
# block_clock.tcl names each slice's clock buffer and net after the slice
# with its brackets mapped to underscores, which leaves the database's
# escapes before them (block_clock_g_slice\_1\__u_slice_clk), and reading
# such a SPEF fails (STA-1670). Each backslash that escapes no bracket is
# dropped before the database and the SPEF are written.
proc final_clean_name {name} {
  return [regsub -all {\\([^][])} $name {\1}]
}
set renamed 0
foreach object [concat [[ord::get_db_block] getNets] [[ord::get_db_block] getInsts]] {
  set name [$object getName]
  set clean [final_clean_name $name]
  if {$clean ne $name} {
    puts "final report: $name renamed $clean"
    $object rename $clean
    incr renamed
  }
}
puts "final report: $renamed names without stray escapes"

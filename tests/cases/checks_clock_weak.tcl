# Faulty database: every buffer that drives clock pins swapped to BUFx2

set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set swapped 0
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "INPUT" && [[$term getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
  }
  set driver [$net getFirstOutput]
  if {!$clock || $driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst swapMaster $weak]} {
    incr swapped
  }
}
puts "Swapped $swapped clock buffers to BUFx2"

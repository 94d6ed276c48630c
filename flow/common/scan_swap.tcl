# Scan flip-flop swap

# Replace each DFFHQN by the SDFH of its drive and threshold
# The SDFH has two more pins, so odb cannot swap the master in place. Flops
# with an asynchronous reset have no scan twin and stay as they are.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive threshold]} {
    continue
  }
  set name [$inst getName]
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "Scan swap: $swapped flip-flops"

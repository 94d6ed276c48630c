# Slice pin constraints

# Keep every signal pin on the south edge, which faces the top's spine
set ports [lmap port [[ord::get_db_block] getBTerms] {expr {[$port getSigType] eq "SIGNAL" || [$port getSigType] eq "CLOCK" ? [$port getName] : [continue]}}]
set_io_pin_constraint -region bottom:* -pin_names $ports

# Keep each wide bus in bit order for the crossbars and the update channel
foreach bus {lk_rsp_links acc_rdata acc_wdata upd_dirty} {
  set bits [lsort -dictionary [lsearch -all -inline -glob $ports "$bus\\\[*"]]
  set_io_pin_constraint -group -order -pin_names $bits
}

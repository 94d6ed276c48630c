# Faulty database maker

# EDIT_SCRIPT changes the database CHECK_DB, and EDIT_OUT receives it.
source [file join [file dirname [info script]] common.tcl]
open_database
puts "Applying $::env(EDIT_SCRIPT)"
source $::env(EDIT_SCRIPT)
file mkdir [file dirname $::env(EDIT_OUT)]
write_db $::env(EDIT_OUT)
puts "Wrote $::env(EDIT_OUT)"

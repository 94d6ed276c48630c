# Placement padding of pin-dense cells
#
# Where a level sets PAD_MASTERS (master name patterns) and PAD_SITES, each
# such cell keeps that many free sites on either side in every detailed
# placement of the session. The slice's detailed route spent most of its six
# hours in the fold's decode-and-merge cells (AO32x1, AO22x1, OR4x1), at 28.9
# signal pins per um2 against 22 to 25 in the register-heavy parts of the
# strip (runs/slice_route.rst, Where slice-route-12's six hours went). The
# gap gives the router room for the pins' access vias.
if {[env_var_exists_and_non_empty PAD_MASTERS]} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::env(PAD_MASTERS) {
        if {[string match $pattern [$master getName]]} {
          lappend padded [$master getName]
          break
        }
      }
    }
  }
  if {![llength $padded]} {
    error "padding: no master matches PAD_MASTERS ($::env(PAD_MASTERS))"
  }
  set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
  puts "padding: [llength $padded] masters keep $::env(PAD_SITES) free sites on each side"
}

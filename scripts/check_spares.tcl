read_db $::env(CHECK_DB)
source flow/spare_check.tcl
check_spares $::env(CHECK_SPARES)
if {[info exists ::env(CHECK_REACH)]} {
  check_spare_reach {*}$::env(CHECK_REACH)
}
puts "check_spares: PASS"

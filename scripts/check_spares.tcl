read_db $::env(CHECK_DB)
source flow/spare_check.tcl

# Spares that an ECO map uses are counted but not checked.
set used {}
if {[info exists ::env(CHECK_MAP)] && $::env(CHECK_MAP) ne ""} {
  set handle [open $::env(CHECK_MAP)]
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] in {gate flop}} {
      lappend used [lindex $fields 3]
    }
  }
  close $handle
}
check_spares $::env(CHECK_SPARES) $used
if {[info exists ::env(CHECK_REACH)]} {
  check_spare_reach {*}$::env(CHECK_REACH)
}
puts "check_spares: PASS"

read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# FAULT
# The first SRAM by name, or the first whose name matches FAULT_MACRO, is
# turned by 180 degrees in place, so that its pins face away from the channel.
set pattern [expr {[info exists ::env(FAULT_MACRO)] ? $::env(FAULT_MACRO) : ""}]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [regexp -- $pattern [$inst getName]] ? $inst : [continue]}
}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] == 0} {
  error "no macro matching '$pattern' in $::env(FAULT_SOURCE)"
}
set macro [lindex $macros 0]
set box [$macro getBBox]
set before [$macro getOrient]
set turned [dict get {R0 R180 R180 R0 MX MY MY MX} $before]
$macro setPlacementStatus PLACED
$macro setOrient $turned
$macro setLocation [$box xMin] [$box yMin]
$macro setPlacementStatus FIRM
puts "[$macro getName] turned from $before to $turned"
write_db $::env(FAULT_DB)

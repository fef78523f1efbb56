read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# FAULT
# The first two spare NAND2 gates by name: one loses its tie, the other is
# resized.
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && [string match NAND2xp5* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $gates] < 2} {
  error "fewer than two spare NAND2 gates in $::env(FAULT_SOURCE)"
}
set untied [$block findInst [lindex $gates 0]]
$untied setDoNotTouch 0
[[$untied findITerm A] getNet] setDoNotTouch 0
[$untied findITerm A] disconnect
set resized [$block findInst [lindex $gates 1]]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster NAND2x1_ASAP7_75t_L]
puts "FAULT [$untied getName]/A untied, [$resized getName] resized"
write_db $::env(FAULT_DB)

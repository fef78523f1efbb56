read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# FAULT
# The first two spare NAND2 gates by name: one loses its tie, the other takes
# the other of the xp5 and x1 drives, which no spare plan holds both of.
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] && [string match NAND2x* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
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
set master [[$resized getMaster] getName]
set other [string map {NAND2xp5_ NAND2x1_} $master]
if {$other eq $master} {
  set other [string map {NAND2x1_ NAND2xp5_} $master]
}
$resized swapMaster [[ord::get_db] findMaster $other]
puts "FAULT [$untied getName]/A untied, [$resized getName] resized"
write_db $::env(FAULT_DB)

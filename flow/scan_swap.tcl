# SCAN SWAP
# Every flip-flop becomes the scan flip-flop of the same drive. The library has
# no in-place swap between masters of different pins, so each flop is rebuilt
# under its own name with its nets, and its scan enable joins scan_en.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }
  set name [$inst getName]
  array unset pin_net
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin_net([[$iterm getMTerm] getName]) $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[info exists pin_net($pin)]} {
      [$scan_inst findITerm $pin] connect $pin_net($pin)
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN swapped $swapped flip-flops"

set left {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flip-flops without a scan twin: [lrange $left 0 9]"
}

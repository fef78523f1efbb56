source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_START)
read_constraints 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc find_pin {reference} {
  global block
  set split [string last / $reference]
  set name [string range $reference 0 [expr {$split - 1}]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $reference"
  }
  return $iterm
}

# MAP
set rows {}
set handle [open $::env(ECO_MAP)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lappend rows [split $line \t]
}
close $handle

# START NETS
# Every net that the patch names is found before anything is cut.
array set nets {}
set touched {}
foreach row $rows {
  lassign $row kind name function reference
  if {$kind eq "net"} {
    set net [[find_pin $reference] getNet]
    if {$net eq "NULL"} {
      error "$reference is on no net"
    }
    set nets($name) $net
  }
}
foreach row $rows {
  lassign $row kind name function spare
  if {$kind eq "flop"} {
    set nets(${name}_n) [[find_pin $spare/QN] getNet]
  }
}

proc patch_net {name} {
  global nets block
  if {![info exists nets($name)]} {
    set nets($name) [odb::dbNet_create $block eco_$name]
  }
  return $nets($name)
}

# NEW CELLS
# Where the map places a new cell, the fill is taken out, the new cells go to
# their points, and the legalizer moves them alone, with every other cell
# locked. No start cell may move.
set added {}
foreach row $rows {
  if {[lindex $row 0] eq "new"} {
    lappend added $row
  }
}
if {[llength $added] > 0} {
  remove_fillers
  set start_places {}
  foreach inst [$block getInsts] {
    lappend start_places [list $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  foreach row $added {
    lassign $row kind name function instance master x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $instance]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set moved 0
  foreach entry $start_places {
    lassign $entry inst location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
    $inst setPlacementStatus $status
  }
  if {$moved > 0} {
    error "$moved start cells moved in legalization"
  }
  foreach row $added {
    set inst [$block findInst [lindex $row 3]]
    puts "ECO [lindex $row 1]: new [lindex $row 4] at [format {%.3f %.3f} {*}[lmap value [$inst getLocation] {ord::dbu_to_microns $value}]]"
  }
  global_connect
}

# SPARES
# A used spare leaves its tie and loses its do-not-touch mark.
set used {}
foreach row $rows {
  lassign $row kind name function spare master x y connections
  if {$kind ni {gate flop new}} {
    continue
  }
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    error "no spare $spare"
  }
  $inst setDoNotTouch 0
  if {$kind ne "new"} {
    lappend used $spare
  }
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    if {$kind eq "flop" && $pin ne "D"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched $old
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set net [patch_net $net_name]
    $iterm connect $net
    lappend touched $net
  }
  puts "ECO $name: $spare ($master) at $x $y"
}

# CUTS
set cut_nets {}
foreach row $rows {
  lassign $row kind name function reference master x y net_name
  if {$kind ne "cut"} {
    continue
  }
  set iterm [find_pin $reference]
  set old [$iterm getNet]
  lappend touched $old
  lappend cut_nets $old
  $iterm disconnect
  set net [patch_net $net_name]
  $iterm connect $net
  lappend touched $net
  puts "ECO cut $reference from [$old getName] to [$net getName]"
}
foreach name [array names nets] {
  lappend touched $nets($name)
}

set touched_names [lsort -unique [lmap net $touched {$net getName}]]

# DEAD NETS
# A net that the cuts leave with no load loses its driver as well, so that the
# old gate is left with an open output, as a spare is.
set dead {}
foreach net [lsort -unique $cut_nets] {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers $iterm
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm $drivers {
      $iterm disconnect
    }
    lappend dead [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "ECO nets left without a load and removed: $dead"

# ROUTING
# Only the touched nets lose their wires. The router's incremental mode then
# routes them again around the wires that stay.
global_route -start_incremental
set rerouted {}
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental
puts "ECO [llength $used] spares used, [llength $rerouted] nets rerouted"
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/error_stop_drc.rpt
check_antennas

# FILL
if {[llength $added] > 0} {
  set fillers {}
  foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}

# SPARES LEFT
source $::env(FLOW_DIR)/spare_check.tcl
check_spares $::env(ECO_SPARES) $used

# VIEWS
save_stage 6_final
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $build/6_final.v
write_sdc $build/6_final.sdc

# PARASITICS AND TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_constraints 1
read_spef $build/6_final.spef
report_stage 6_final

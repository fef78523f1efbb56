set platform $::env(FLOW_HOME)/platforms/asap7
set vts $::env(POWER_VTS)

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

proc need {path what} {
  if {![file readable $path]} {
    fail "$what $path is not readable"
  }
  return $path
}

proc read_input {command path what} {
  if {[catch {$command [need $path $what]} message]} {
    fail "$what $path not read: $message"
  }
}

# LIBRARIES AT TT
if {$::env(POWER_STEP) eq "power"} {
  set nldm $platform/lib/NLDM
  foreach vt $vts {
    foreach group [list AO_${vt}VT_TT_nldm_211120.lib.gz OA_${vt}VT_TT_nldm_211120.lib.gz \
        SIMPLE_${vt}VT_TT_nldm_211120.lib.gz INVBUF_${vt}VT_TT_nldm_220122.lib.gz SEQ_${vt}VT_TT_nldm_220123.lib] {
      read_liberty [need $nldm/asap7sc7p5t_$group "Liberty"]
    }
  }
  read_liberty [need $nldm/fakeram_256x128.lib "SRAM Liberty"]
  read_liberty [need $nldm/fakeram7_64x256.lib "SRAM Liberty"]
}

# LAYOUT
read_lef [need $platform/lef/asap7_tech_1x_201209.lef "technology LEF"]
foreach vt $vts {
  read_lef [need $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef "cell LEF"]
}
read_lef [need $platform/lef/fakeram_256x128.lef "SRAM LEF"]
read_lef [need $platform/lef/fakeram7_64x256.lef "SRAM LEF"]
read_input read_def $::env(POWER_DEF) "layout"

if {$::env(POWER_STEP) eq "netlist"} {
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $::env(POWER_NETLIST)
  exit 0
}

# CLOCKS AND MODE
set ::clock_tree_built $::env(POWER_TREE_BUILT)
read_input read_sdc $::env(POWER_SDC) "constraints"

# ACTIVITY
# The SAIF is read ahead of the parasitics, so that a bad one fails early. Its
# toggle counts are taken per period of the fastest clock, so it comes after
# the constraints.
if {$::env(POWER_SAIF) ne ""} {
  if {[catch {read_saif -scope $::env(POWER_SCOPE) [need $::env(POWER_SAIF) "activity file"]} message]} {
    fail "activity file $::env(POWER_SAIF) not read: $message"
  }
}

# DEFAULT ACTIVITY
# The timer leaves the case analysis of the functional mode out of its
# activities, so scan_en and scan_mode would toggle like any input and mix
# each scan chain into the flip-flop outputs, which then depend on the chain
# order. Both are held at 0. Flip-flop outputs get the default input activity
# as well, since in loops of registers the propagated activity dies away.
if {$::env(POWER_SAIF) eq ""} {
  set_power_activity -input_ports [get_ports {scan_en scan_mode}] -activity 0 -duty 0
  set_power_activity -pins [all_registers -edge_triggered -output_pins] -activity 0.1 -duty 0.5
}

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_input read_spef $::env(POWER_SPEF) "parasitics"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# POWER
report_power -digits 4
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
puts "POWER TOTAL [join [lrange $design 0 3]]"

# ANNOTATION
if {$::env(POWER_SAIF) ne ""} {
  report_activity_annotation -report_unannotated > $::env(POWER_TABLE).annotation
}

# SRAM OUTPUT NETS
# OpenSTA keeps no activity on the macro outputs, even where the SAIF gives
# one, so their nets draw no switching power in its report. Their capacitance
# is written out to be charged at the toggles of the SAIF.
set handle [open $::env(POWER_TABLE).macro_nets w]
foreach inst [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set capacitance [sta::Net_capacitance [get_nets -of_objects $pin] $scene max]
    puts $handle [join [list [get_full_name $inst] [get_property $pin lib_pin_name] $capacitance] "\t"]
  }
}
close $handle

# INSTANCES
set handle [open $::env(POWER_TABLE) w]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq ""} {
    continue
  }
  set power [sta::instance_power $inst $scene]
  puts $handle [join [concat [list [get_full_name $inst] [get_property $inst ref_name]] [lrange $power 0 3]] "\t"]
}
close $handle

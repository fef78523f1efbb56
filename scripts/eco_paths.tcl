# ECO PATHS
# The worst setup path at SS and hold path at FF through each cell of an ECO
# map, and the worst paths of each clock, on a routed netlist with its
# extracted parasitics under the grade's functional constraints. With no map,
# only the worst paths of each clock are reported, as for the ECO's base.
#
# ECO_NETLIST   routed netlist (6_final.v)
# ECO_SPEF      its parasitics
# ECO_CORNER    SS for setup, FF for hold
# ECO_MAP       the ECO map, or empty
# ECO_TABLE     output: one row an ECO cell, then one row a clock
set design $::env(DESIGN)
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(ECO_CORNER)
set side [expr {$corner eq "FF" ? "min" : "max"}]

foreach file [list $::env(ECO_NETLIST) $::env(ECO_SPEF)] {
  if {![file exists $file]} {
    puts "FAIL  no file $file"
    exit 1
  }
}
foreach vt {L R SL} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib
read_verilog $::env(ECO_NETLIST)
link_design $design

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
# The port budgets pick their reference register by the extracted arrival.
read_sdc constraints/func.sdc

# A search frees the paths of the one before, so each is described at once.
proc worst {paths} {
  set best [list none - -]
  foreach path $paths {
    set slack [get_property $path slack]
    if {[lindex $best 0] eq "none" || $slack < [lindex $best 0]} {
      set best [list [format %.2f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $best
}
proc worse {first second} {
  if {[lindex $first 0] eq "none"} {
    return $second
  }
  if {[lindex $second 0] ne "none" && [lindex $second 0] < [lindex $first 0]} {
    return $second
  }
  return $first
}

set handle [open $::env(ECO_TABLE) w]
puts $handle [join {kind name spare master slack_ps start end} \t]

# ECO CELLS
set eco_pins {}
if {[info exists ::env(ECO_MAP)] && $::env(ECO_MAP) ne ""} {
  set map [open $::env(ECO_MAP)]
  while {[gets $map line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    lassign [split $line \t] kind name function spare master
    if {$kind ni {gate flop new}} {
      continue
    }
    set output [expr {$kind eq "flop" ? "QN" : "Y"}]
    set pin [get_pins -quiet $spare/$output]
    if {$pin eq ""} {
      puts "FAIL  no pin $spare/$output in the netlist"
      exit 1
    }
    lappend eco_pins $pin
    if {$kind eq "flop"} {
      set launch [worst [find_timing_paths -path_delay $side -from [get_pins $spare/CLK] -group_path_count 1]]
      set capture [worst [find_timing_paths -path_delay $side -to [get_pins $spare/D] -group_path_count 1]]
      set path [worse $launch $capture]
    } else {
      set path [worst [find_timing_paths -path_delay $side -through $pin -group_path_count 1]]
    }
    puts $handle [join [concat [list $kind $name $spare $master] $path] \t]
  }
  close $map
}

# CLOCKS
foreach clock {clk ctl_clk} {
  set path [worst [find_timing_paths -path_delay $side -to [get_clocks $clock] -group_path_count 1]]
  puts $handle [join [concat [list clock $clock - -] $path] \t]
}
close $handle

# PATHS
foreach clock {clk ctl_clk} {
  report_checks -path_delay $side -to [get_clocks $clock] -format full -fields {cap slew fanout} -digits 1
}
if {[llength $eco_pins]} {
  report_checks -path_delay $side -through $eco_pins -group_path_count 5 -endpoint_path_count 1 \
    -format full -fields {cap slew fanout} -digits 1
}

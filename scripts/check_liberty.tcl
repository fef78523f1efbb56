set design $::env(DESIGN)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set table $::env(CHECK_TABLE)
set tolerance 5.0
set period 2000.0
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set kinds {setup_rise setup_fall hold_rise hold_fall late_rise late_fall early_rise early_fall}

# LAYOUT OR MODEL
# The layout side times the routed netlist with the corner's parasitics and
# keeps its figures. The model side times the Liberty cell alone in a wrapper
# with the same constraints, and compares.
if {$side eq "layout"} {
  foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  read_liberty $nldm/fakeram_256x128.lib
  read_liberty $nldm/fakeram7_64x256.lib
  read_verilog $::env(CHECK_NETLIST)
  link_design $design
} else {
  # The SRAM views are read so that the derates on their cells find them,
  # after the model, whose units in ps and fF the constraints take.
  read_liberty $::env(CHECK_LIBERTY)
  read_liberty $nldm/fakeram_256x128.lib
  read_liberty $nldm/fakeram7_64x256.lib
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
    set name [get_name $pin]
    set base $name
    set width 1
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {$bit + 1}]
    }
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
      dict set widths $base $width
    }
    dict set directions $base [get_property $pin direction]
  }
  set wrapper [file rootname $table].v
  set handle [open $wrapper w]
  puts $handle "module ${design}_alone ([join [dict keys $widths] {, }]);"
  dict for {base width} $widths {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $handle "  [dict get $directions $base] $range$base;"
  }
  set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
  puts $handle "  $design block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_alone
}

# PROBE CONSTRAINTS
# Both clocks share one period, and every port has a zero delay on clk with no
# uncertainty, so that each arc reads straight from a slack. Case analysis and
# the reset exceptions are those of functional mode, in which the views are written.
create_clock -name clk -period $period [get_ports clk]
create_clock -name ctl_clk -period $period [get_ports ctl_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
set ::views_without_drivers 1
source constraints/common.sdc

# The clocks and the ports held by case analysis have no arcs of their own.
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ctl_clk scan_en scan_mode}} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
if {$side eq "layout"} {
  read_spef $::env(CHECK_SPEF)
}

# MEASUREMENT
# Setup and late clock-to-output are the period less the late slack, hold is
# the early slack negated and early clock-to-output is the early slack itself.
proc figure {port property offset sign} {
  set slack [get_property $port $property]
  if {$slack eq "" || abs($slack) > 1e20} {
    return -
  }
  return [format %.2f [expr {$offset + $sign * $slack}]]
}

set measured {}
foreach port [concat $inputs [all_outputs]] {
  if {[get_property $port direction] eq "input"} {
    set values [list [figure $port slack_max_rise $period -1] [figure $port slack_max_fall $period -1] \
      [figure $port slack_min_rise 0 -1] [figure $port slack_min_fall 0 -1] - - - -]
  } else {
    set values [list - - - - [figure $port slack_max_rise $period -1] [figure $port slack_max_fall $period -1] \
      [figure $port slack_min_rise 0 1] [figure $port slack_min_fall 0 1]]
  }
  dict set measured [get_full_name $port] $values
}

if {$side eq "layout"} {
  set handle [open $table w]
  dict for {name values} $measured {
    puts $handle "$name $values"
  }
  close $handle
  puts "layout figures of [dict size $measured] ports at $corner written to $table"
  exit 0
}

# COMPARISON
set reference {}
set handle [open $table]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $handle

set failures 0
set worst {}
foreach kind $kinds {
  dict set worst $kind {0.0 - - -}
}
foreach name [lsort -unique [concat [dict keys $reference] [dict keys $measured]]] {
  if {![dict exists $reference $name] || ![dict exists $measured $name]} {
    puts "FAIL  $name is a port on one side only"
    incr failures
    continue
  }
  foreach kind $kinds layout [dict get $reference $name] model [dict get $measured $name] {
    if {$layout eq "-" && $model eq "-"} {
      continue
    }
    if {$layout eq "-" || $model eq "-"} {
      puts "FAIL  $name $kind: layout $layout, model $model"
      incr failures
      continue
    }
    set difference [expr {$model - $layout}]
    if {abs($difference) > $tolerance} {
      puts [format "FAIL  %s %s: layout %.2f, model %.2f, difference %+.2f ps" $name $kind $layout $model $difference]
      incr failures
    }
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $name $layout $model]
    }
  }
}

puts [format "\nLiberty %s against the routed layout at %s, limit %.1f ps" [file tail $::env(CHECK_LIBERTY)] $corner $tolerance]
puts [format "%-12s %-22s %10s %10s %10s" arc port layout model difference]
dict for {kind entry} $worst {
  lassign $entry difference name layout model
  puts [format "%-12s %-22s %10s %10s %+10.2f" $kind $name $layout $model $difference]
}
if {$failures} {
  puts "check_liberty $corner: $failures arcs off by more than $tolerance ps"
  exit 1
}
puts "check_liberty $corner: every arc of [dict size $measured] ports within $tolerance ps"
exit 0

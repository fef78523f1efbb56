set design $::env(DESIGN)
set corner $::env(ARRAY_CORNER)
set out_dir $::env(ARRAY_DIR)
set instances 4
set nldm $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# LIBRARIES
# The model goes first, since the first library sets the units of the
# constraints. The buffer library gives the input driver.
read_liberty $::env(ARRAY_LIBERTY)
read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz

# BLOCK PORTS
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

# TEST TOP
# Instance 0 is the west end. Each bus output feeds the same field of the next
# instance's input directly, as abutment joins them. Clocks, resets and test
# controls are shared, and every other port is brought out per instance.
set shared {clk ctl_clk rst_n ctl_rst_n scan_en scan_mode}
set ports {}
set declarations {}
set wires {}
set bodies {}
for {set index 0} {$index < $instances} {incr index} {
  set connections {}
  dict for {base width} $widths {
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    set direction [dict get $directions $base]
    if {$base in $shared} {
      set net $base
      if {$index == 0} {
        lappend ports $net
        lappend declarations "  input $range$net;"
      }
    } elseif {[regexp {^(tok|res)_(in|out)_(\w+)$} $base -> bus side field]} {
      if {$side eq "in" && $index == 0 || $side eq "out" && $index == $instances - 1} {
        set net $base
        lappend ports $net
        lappend declarations "  $direction $range$net;"
      } else {
        set link [expr {$side eq "in" ? $index - 1 : $index}]
        set net ${bus}_${link}_[expr {$link + 1}]_$field
        if {$side eq "out"} {
          lappend wires "  wire $range$net;"
        }
      }
    } else {
      set net slice${index}_$base
      lappend ports $net
      lappend declarations "  $direction $range$net;"
    }
    lappend connections ".$base\($net\)"
  }
  lappend bodies "  $design slice$index ([join $connections {, }]);"
}
set top ${design}_array
set verilog $out_dir/$top.v
set handle [open $verilog w]
puts $handle "module $top ([join $ports {, }]);"
puts $handle [join [concat $declarations $wires $bodies] "\n"]
puts $handle "endmodule"
close $handle

set handle [open $::env(ARRAY_ARRIVAL)]
foreach {clock arrival} [read $handle] {
  set ::port_arrival($clock) $arrival
}
close $handle
read_verilog $verilog
link_design $top
read_sdc scripts/array_check.sdc

# TIMING
# Every path is checked, and those between instances are reported apart.
set links {}
for {set index 0} {$index < $instances - 1} {incr index} {
  set east slice[expr {$index + 1}]
  lappend links [get_pins [list $east/tok_in_* $east/res_in_*]]
}
set failures 0
puts "\nFour abutted instances at $corner, timed from [file tail $::env(ARRAY_LIBERTY)]"
puts [format "%-28s %12s %12s" paths setup_ps hold_ps]
foreach {label through} [list "between instances" [concat {*}$links] "all" {}] {
  set slacks {}
  foreach side {max min} {
    if {[llength $through]} {
      set ends [find_timing_paths -path_delay $side -through $through -group_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay $side -group_path_count 1]
    }
    set slack none
    foreach end $ends {
      set value [get_property $end slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    lappend slacks $slack
    if {$slack eq "none" || $slack < 0} {
      incr failures
    }
  }
  puts [format "%-28s %12s %12s" $label {*}[lmap slack $slacks { if {$slack eq "none"} { set slack } else { format %.2f $slack } }]]
}

foreach side {max min} {
  report_checks -path_delay $side -through [concat {*}$links] -format full -digits 2
}
check_setup -verbose -unconstrained_endpoints
if {$failures} {
  puts "array_check $corner: $failures of the slacks above missed or not found"
  exit 1
}
puts "array_check $corner: setup and hold met"
exit 0

set design $::env(DESIGN)
set corner $::env(ARRAY_CORNER)
set out_dir $::env(ARRAY_DIR)
set tolerance 0.0005
set nldm $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir
set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ARRAY SIZE
# A grade's settings give the number of instances in the chip's row, four
# unless they say otherwise. Every pipe of the row takes one of the network's
# eight heads.
if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
  source $::env(GRADE_FILE)
}
set instances [expr {[info exists ::grade_array_instances] ? $::grade_array_instances : 4}]
set heads 8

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

# ARRAY_TOP names a test top written elsewhere, which is checked in place of this one.
if {[info exists ::env(ARRAY_TOP)] && $::env(ARRAY_TOP) ne ""} {
  set verilog $::env(ARRAY_TOP)
}

# PITCH
# The chip steps the instances by the die of the routed database, so the test
# top takes its pitch from the DEF of that database, and the abstract that the
# chip floorplan reads must have the same width. The components of the same
# DEF give the pipes of one instance, counted by their names.
set units ""
set pitch ""
set pipe_ids {}
set handle [open $::env(ARRAY_DIE_DEF)]
while {[gets $handle line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x1 y1 x2 y2]} {
    set pitch [expr {double($x2 - $x1) / $units}]
  }
  if {[regexp {^\s*- \S*g_pipe\\\[(\d+)\\\]} $line -> pipe] && $pipe ni $pipe_ids} {
    lappend pipe_ids $pipe
  }
  if {[string match "END COMPONENTS*" $line]} {
    break
  }
}
close $handle
if {$units eq "" || $pitch eq ""} {
  puts "FAIL  no rectangular DIEAREA after the units in $::env(ARRAY_DIE_DEF)"
  exit 1
}
set pipes [llength $pipe_ids]
for {set index 0} {$index < $instances} {incr index} {
  set origin(slice$index) [expr {$index * $pitch}]
}

# ABSTRACT
# Only the die size and the shapes of the bus pins are read.
set abstract_width ""
set pin ""
set layer ""
array unset shapes
set handle [open $::env(ARRAY_LEF)]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE {
      set abstract_width [lindex $words 1]
    }
    PIN {
      set pin [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {[regexp {^(tok|res)_(in|out)_} $pin]} {
        lappend shapes($pin) [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $handle
if {$abstract_width eq "" || [array size shapes] == 0} {
  puts "FAIL  no SIZE or no bus pin shapes in $::env(ARRAY_LEF)"
  exit 1
}

set handle [open $::env(ARRAY_ARRIVAL)]
foreach {clock arrival} [read $handle] {
  set ::port_arrival($clock) $arrival
}
close $handle
read_verilog $verilog
link_design $top
read_sdc scripts/array_check.sdc

# COUNT
puts "\n$instances abutted instances of $design, [expr {$pipes == 1 ? "one pipe" : "$pipes pipes"}] each"
check [expr {$instances * $pipes == $heads}] "[expr {$instances * $pipes}] pipes in the row for the $heads heads"
set placed [llength [get_cells -quiet -filter "ref_name == $design" *]]
check [expr {$placed == $instances}] "$placed instances in the test top ($instances)"

# ABUTMENT
# Each east bus pin of an instance must be on one net with its partner on the
# next instance and nothing else, and the two pin shapes must touch at the pitch.
puts "\n$instances abutted instances at a pitch of [format %.3f $pitch] um, abstract [file tail $::env(ARRAY_LEF)]"
check [expr {abs($pitch - $abstract_width) < $tolerance}] \
  [format "instance pitch %.3f um equals the die width %.3f um of the abstract" $pitch $abstract_width]
set joined 0
set apart {}
set touching 0
set open_pins {}
for {set index 0} {$index < $instances - 1} {incr index} {
  set west slice$index
  set east slice[expr {$index + 1}]
  foreach pin [get_pins [list $west/tok_out_* $west/res_out_*]] {
    set name [get_name $pin]
    set partner [string map {_out_ _in_} $name]
    set members [lmap member [get_pins -of_objects [get_nets -of_objects $pin]] { get_full_name $member }]
    set ports [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {[lsort $members] eq [lsort [list $west/$name $east/$partner]] && [llength $ports] == 0} {
      incr joined
    } else {
      lappend apart "$west/$name"
    }
    if {![info exists shapes($name)] || ![info exists shapes($partner)]} {
      lappend open_pins "$west/$name"
      continue
    }
    set met 1
    foreach shape $shapes($name) {
      lassign $shape layer x1 y1 x2 y2
      set found 0
      foreach other $shapes($partner) {
        lassign $other other_layer other_x1 other_y1 other_x2 other_y2
        if {$layer eq $other_layer && abs($y1 - $other_y1) < $tolerance && abs($y2 - $other_y2) < $tolerance &&
            abs($x2 + $origin($west) - $other_x1 - $origin($east)) < $tolerance} {
          set found 1
        }
      }
      set met [expr {$met && $found}]
    }
    if {$met} {
      incr touching
    } else {
      lappend open_pins "$west/$name"
    }
  }
}
proc offenders {names} {
  return [expr {[llength $names] ? ", [llength $names] not (first: [lrange $names 0 2])" : ""}]
}
check [expr {[llength $apart] == 0 && $joined > 0}] \
  "$joined east bus pins joined directly to the west pin of the next instance[offenders $apart]"
check [expr {[llength $open_pins] == 0 && $touching > 0}] \
  "$touching east bus pins touch their partner's shape at the pitch[offenders $open_pins]"

# TIMING
# Every path is checked, and those between instances are reported apart.
set links {}
for {set index 0} {$index < $instances - 1} {incr index} {
  set east slice[expr {$index + 1}]
  lappend links [get_pins [list $east/tok_in_* $east/res_in_*]]
}
puts "\n$instances abutted instances at $corner, timed from [file tail $::env(ARRAY_LIBERTY)]"
puts [format "%-28s %12s %12s" paths setup_ps hold_ps]
set missed {}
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
      lappend missed "[expr {$side eq "max" ? "setup" : "hold"}] $label: $slack"
    }
  }
  puts [format "%-28s %12s %12s" $label {*}[lmap slack $slacks { if {$slack eq "none"} { set slack } else { format %.2f $slack } }]]
}
foreach miss $missed {
  check 0 "slack $miss"
}

foreach side {max min} {
  report_checks -path_delay $side -through [concat {*}$links] -format full -digits 2
}
check_setup -verbose -unconstrained_endpoints
if {$failures} {
  puts "array_check $corner: $instances instances, $failures failed"
  exit 1
}
puts "array_check $corner: $instances instances, abutment checked, setup and hold met"
exit 0

set insertion_limit 380.0
set skew_limit 60.0
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
set out_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
file mkdir $out_dir
set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# DATABASE AND LIBRARIES
# One corner per session, since a session with several corners mixes their
# latencies. The SRAMs have a single typical view, used at every corner.
read_db $::env(CHECK_DB)
set vts {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$cell getName] -> vt]} {
      lappend vts $vt
    }
  }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt [lsort -unique $vts] {
  foreach group [list AO_${vt}VT_${corner}_nldm_211120.lib.gz OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $nldm/asap7sc7p5t_$group
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics [file tail $::env(CHECK_SPEF)]
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The SDC's clock-path slew limits are read back from the constraints as the
# timer holds them, so limits set in sourced files count too.
set written_sdc $out_dir/clock_tree_${mode}_$corner.sdc
write_sdc $written_sdc
array unset slew_limit
set handle [open $written_sdc]
foreach line [split [read $handle] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {\s([0-9.]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
    fail "clock slew limit not understood: $line"
    continue
  }
  foreach name $names {
    if {![info exists slew_limit($name)] || $value < $slew_limit($name)} {
      set slew_limit($name) $value
    }
  }
}
close $handle

# Latency and skew are the tree's own, so the derates of timing are taken off.
unset_timing_derate

# CLOCK TREE PINS
# Walk from each clock port through every cell whose output carries the clock,
# stopping at register clock pins.
array unset tree_pins
array unset pin_clock
array unset pin_count
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set pin_count($name) 0
  set front [get_property $clock sources]
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      set full_name [get_property $pin full_name]
      if {[info exists pin_clock($full_name)]} {
        continue
      }
      set pin_clock($full_name) $name
      set tree_pins($full_name) $pin
      incr pin_count($name)
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          lappend next $load
        }
        continue
      }
      if {[get_property $pin is_register_clock]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"] {
        if {[llength [get_property $output clocks]] > 0} {
          lappend next $output
        }
      }
    }
    set front $next
  }
}

# SINKS
# Skew is taken over the leaf pins, flip-flops and SRAMs. A clock gate sits
# upstream of its own flops and is clocked earlier by design, so its pins count
# toward insertion delay only, and its enable is timed by the gating check.
set gate_pins {}
foreach gate [get_lib_cells -quiet */*] {
  if {![get_property $gate is_clock_gate]} {
    continue
  }
  foreach cell [get_cells -quiet -filter "ref_name == [get_property $gate name]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        lappend gate_pins $pin
      }
    }
  }
}

array unset count
array unset earliest
array unset latest
set unclocked {}
proc gather {kind pins} {
  global pin_clock count earliest latest unclocked
  foreach pin $pins {
    set full_name [get_property $pin full_name]
    set arrival [get_property $pin arrival_max_rise]
    if {![info exists pin_clock($full_name)] || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked $full_name
      continue
    }
    set key $kind,$pin_clock($full_name)
    if {![info exists count($key)]} {
      set count($key) 0
      set earliest($key) [list $arrival $full_name]
      set latest($key) [list $arrival $full_name]
    }
    incr count($key)
    if {$arrival < [lindex $earliest($key) 0]} {
      set earliest($key) [list $arrival $full_name]
    }
    if {$arrival > [lindex $latest($key) 0]} {
      set latest($key) [list $arrival $full_name]
    }
  }
}
gather leaf [all_registers -clock_pins]
gather gate $gate_pins

# SLEW ON THE TREE
array unset worst_slew
array unset over_limit
foreach full_name [array names tree_pins] {
  set pin $tree_pins($full_name)
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  set name $pin_clock($full_name)
  if {![info exists worst_slew($name)] || $slew > [lindex $worst_slew($name) 0]} {
    set worst_slew($name) [list $slew $full_name]
  }
  if {[info exists slew_limit($name)] && $slew > $slew_limit($name)} {
    lappend over_limit($name) $full_name
  }
}
foreach name [array names over_limit] {
  fail [format "%s slew over the clock-path limit of %.1f ps at %d pins, worst %.1f ps at %s" $name $slew_limit($name) \
    [llength $over_limit($name)] {*}$worst_slew($name)]
}

# TABLE
puts ""
puts "clock tree, mode $mode, corner $corner, parasitics $parasitics, no derates"
puts [format "%-8s %6s %6s %6s %8s %8s %8s %14s %12s" clock sinks gates pins "min ps" "max ps" "skew ps" "gates ps" "max slew ps"]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  if {![info exists count(leaf,$name)]} {
    fail "$name reaches no sink"
    continue
  }
  lassign $earliest(leaf,$name) low low_pin
  lassign $latest(leaf,$name) high high_pin
  set skew [expr {$high - $low}]
  set gates 0
  set gate_range "-"
  if {[info exists count(gate,$name)]} {
    set gates $count(gate,$name)
    set gate_range [format "%.1f-%.1f" [lindex $earliest(gate,$name) 0] [lindex $latest(gate,$name) 0]]
    if {[lindex $latest(gate,$name) 0] > $high} {
      lassign $latest(gate,$name) high high_pin
    }
  }
  set limit [expr {[info exists slew_limit($name)] ? [format "limit %.1f" $slew_limit($name)] : "no limit"}]
  puts [format "%-8s %6d %6d %6d %8.1f %8.1f %8.1f %14s %5.1f %s, at %s" $name $count(leaf,$name) $gates $pin_count($name) \
    $low $high $skew $gate_range [lindex $worst_slew($name) 0] $limit [lindex $worst_slew($name) 1]]
  puts "         earliest sink $low_pin, latest sink [lindex $latest(leaf,$name) 1]"
  if {$high > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps at %s, over %.0f ps" $name $high $high_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps from %s to %s, over %.0f ps" $name $skew $low_pin [lindex $latest(leaf,$name) 1] $skew_limit]
  }
}

# Both clocks come from one source and their crossings are single-cycle paths,
# so their leaves are also held to one skew together.
set leaves [array names earliest leaf,*]
if {[llength $leaves] > 1} {
  set low [lsort -real -index 0 [lmap key $leaves {set earliest($key)}]]
  set high [lsort -real -index 0 [lmap key $leaves {set latest($key)}]]
  lassign [lindex $low 0] low low_pin
  lassign [lindex $high end] high high_pin
  set skew [expr {$high - $low}]
  puts [format "%-8s %6s %6s %6s %8.1f %8.1f %8.1f" both - - - $low $high $skew]
  if {$skew > $skew_limit} {
    fail [format "skew between clocks %.1f ps from %s to %s, over %.0f ps" $skew $low_pin $high_pin $skew_limit]
  }
}

if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] sinks without a clock arrival, first: [lrange $unclocked 0 2]"
}

puts "check_clock_tree $mode $corner: $failures failed"
exit [expr {$failures > 0}]

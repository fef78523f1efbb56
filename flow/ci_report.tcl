source $::env(FLOW_DIR)/setup.tcl
read_db $build/$::env(CI_STAGE).odb
set block [ord::get_db_block]

file mkdir $build/reports
set report_file $build/reports/ci_gate.txt
set lines [list "design [$block getName]"]
proc record {args} {
  global lines
  lappend lines [join $args " "]
}

# Messages that mean an SDC line named an object that is not in the design,
# or that a command was left with nothing to act on.
set unmatched_pattern {not found|does nothing|matches nothing|is empty|no objects}

# PARASITICS
# Extracted wires, as the flow's last step times them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/ci.spef

# CONSTRAINTS BY MODE
# Each mode is read as sign-off reads it, without the flow's own overrides,
# and gets a scene at each corner.
set ::clock_tree_built 1
set modes {func shift}
foreach mode $modes {
  set_mode $mode
  utl::teeStringBegin
  read_sdc constraints/$mode.sdc
  set sdc_log [utl::teeStringEnd]
  set_propagated_clock [all_clocks]
  set unmatched 0
  foreach line [split $sdc_log "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line] && [regexp -nocase $unmatched_pattern $line]} {
      incr unmatched
      puts "ci_report: $mode: $line"
    }
  }
  record sdc_unmatched $mode $unmatched
}
foreach corner {slow fast} tag {SS FF} {
  define_scene shift_$corner -mode shift -liberty [cell_libraries $tag]
}
read_spef $build/ci.spef

# UNCONSTRAINED ENDPOINTS
# An endpoint that only an exception bounds (the reset inputs' max delay) is
# listed by check_setup, so each listed pin counts only when it has no
# finite setup slack either.
foreach mode $modes {
  set_mode $mode
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set setup_log [utl::teeStringEnd]
  set unconstrained 0
  set bounded 0
  set unclocked 0
  set other 0
  set section ""
  foreach line [split $setup_log "\n"] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count message]} {
      if {[string match "unconstrained endpoint*" $message]} {
        set section endpoints
      } elseif {[string match "unclocked*" $message]} {
        set section ""
        incr unclocked $count
      } else {
        set section ""
        incr other $count
        puts "ci_report: $mode: $line"
      }
    } elseif {$section eq "endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
      set pins [get_pins -quiet $name]
      if {$pins eq ""} {
        set pins [get_ports -quiet $name]
      }
      set slack INF
      if {$pins ne ""} {
        set slack [get_property $pins slack_max]
      }
      if {[string is double -strict $slack] && abs($slack) < 1e6} {
        incr bounded
      } else {
        incr unconstrained
        puts "ci_report: $mode: unconstrained endpoint $name"
      }
    } else {
      set section ""
    }
  }
  record unconstrained_endpoints $mode $unconstrained
  record exception_bounded_endpoints $mode $bounded
  record unclocked_pins $mode $unclocked
  record other_setup_warnings $mode $other
}

# MACROS
set core [$block getCoreArea]
set macros {}
set illegal_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set status [$inst getPlacementStatus]
  if {!$inside || $status ni {FIRM LOCKED COVER}} {
    puts "ci_report: macro [$inst getName] status $status inside core $inside"
    incr illegal_macros
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
      && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      puts "ci_report: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr illegal_macros
    }
  }
}
record macros [llength $macros]
record illegal_macros $illegal_macros

# PLACEMENT
# The check raises an error when it finds faults, and writes them to its file.
set placement_file $build/reports/ci_placement.rpt
file delete -force $placement_file
set placement_faults 0
if {[catch {check_placement -verbose -report_file_name $placement_file} message]} {
  set placement_faults 1
  if {[file exists $placement_file]} {
    set handle [open $placement_file]
    set found [regexp -all {"sources"} [read $handle]]
    close $handle
    set placement_faults [expr {max(1, $found)}]
  }
}
record placement_faults $placement_faults

# SUPPLIES
foreach net {VDD VSS} {
  set grid_file $build/reports/ci_grid_$net.rpt
  file delete -force $grid_file
  set faults 0
  if {[catch {check_power_grid -net $net -error_file $grid_file} message]} {
    puts "ci_report: check_power_grid $net: $message"
    set faults 1
  }
  record supply_grid_faults $net $faults
}

set supply_pins {}
set unconnected_supply 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_pins $master_name]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins $master_name $pins
  }
  foreach {pin type} [dict get $supply_pins $master_name] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected_supply < 20} {
        puts "ci_report: supply pin [$inst getName]/$pin is not on a $type net"
      }
      incr unconnected_supply
    }
  }
}
record unconnected_supply_pins $unconnected_supply

# UNROUTED NETS
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pin_count >= 2 && [$net getWire] eq "NULL"} {
    if {$unrouted < 20} {
      puts "ci_report: net [$net getName] with $pin_count pins has no wire"
    }
    incr unrouted
  }
}
record unrouted_nets $unrouted

# ROUTER DRC
# The DRC check after the routed repair writes one block per violation, each
# opened by a line "violation type: NAME", and an empty file when none is left.
set drc_file $build/reports/$::env(CI_DRC).rpt
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  set drc_text [read $handle]
  close $handle
  set drc_count [regexp -all -line {^violation type:} $drc_text]
  record route_drc $drc_count
  if {$drc_count == 0 && [string trim $drc_text] ne ""} {
    record route_drc_unread [llength [split [string trim $drc_text] "\n"]]
  }
}

# ROUTED NETLIST
write_verilog -remove_cells {TAPCELL_ASAP7_75t_* FILLER*} $build/ci.v

# SLACK
foreach mode $modes {
  foreach corner {slow fast} {
    set scene [sta::find_scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]]
    record setup_slack $mode $corner [format %.2f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    record hold_slack $mode $corner [format %.2f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

# The last line tells the gate that every step above has run.
record end
set handle [open $report_file.tmp w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $report_file.tmp $report_file
puts [join $lines "\n"]

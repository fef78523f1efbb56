set design $::env(DESIGN)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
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
proc stop {message} {
  global corner
  puts "FAIL  $message"
  puts "flat_array $corner: not timed"
  exit 1
}

# INPUTS
set netlist $::env(FLAT_NETLIST)
set spef $::env(FLAT_SPEF)
set arrival $::env(FLAT_ARRIVAL)
foreach file [list $netlist $spef $arrival] {
  if {![file isfile $file]} {
    stop "input $file is missing"
  }
}

# ARRAY SIZE
if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
  source $::env(GRADE_FILE)
}
set instances [expr {[info exists ::grade_array_instances] ? $::grade_array_instances : 4}]
if {$instances < 2} {
  stop "$instances instances make no link between instances"
}

# LIBRARIES
foreach vt [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]] {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib

# BLOCK PORTS
# Every bit of the netlist's ports, by bus: direction, width and whether it
# is declared as a bus.
read_verilog $netlist
link_design $design
set widths {}
set directions {}
set buses {}
foreach port [get_ports *] {
  set name [get_name $port]
  set base $name
  set width 1
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {$bit + 1}]
    dict set buses $base 1
  }
  if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
    dict set widths $base $width
  }
  dict set directions $base [get_property $port direction]
}
set block_bits [lmap port [get_ports *] { get_name $port }]

# TEST TOP
# The scheme of the model check's top: instance 0 is the west end, each bus
# output drives the same field of the next instance's input directly, clocks,
# resets and test controls are shared, and every other port is brought out per
# instance. A link wire is as wide as the wider of its two pins, so that a bit
# missing on one side is left open rather than failing the link.
set shared {clk ctl_clk rst_n ctl_rst_n scan_en scan_mode}
proc net_of {base index} {
  global shared instances
  if {$base in $shared} {
    return $base
  }
  if {[regexp {^(tok|res)_(in|out)_(\w+)$} $base -> bus side field]} {
    if {$side eq "in" && $index == 0 || $side eq "out" && $index == $instances - 1} {
      return $base
    }
    set link [expr {$side eq "in" ? $index - 1 : $index}]
    return ${bus}_${link}_[expr {$link + 1}]_$field
  }
  return slice${index}_$base
}
set top ${design}_flat
set ports {}
set declarations {}
set wire_widths {}
set bodies {}
set members {}
for {set index 0} {$index < $instances} {incr index} {
  set connections {}
  dict for {base width} $widths {
    set net [net_of $base $index]
    set range [expr {[dict exists $buses $base] ? "\[[expr {$width - 1}]:0\]" : ""}]
    if {$net eq $base || [string match slice* $net]} {
      if {$net ni $ports} {
        lappend ports $net
        lappend declarations "  [dict get $directions $base] [expr {$range ne "" ? "$range " : ""}]$net;"
      }
      lappend connections ".$base\($net\)"
    } else {
      if {![dict exists $wire_widths $net] || [dict get $wire_widths $net] < $width} {
        dict set wire_widths $net $width
      }
      lappend connections ".$base\($net$range\)"
    }
  }
  lappend bodies "  $design slice$index ([join $connections {, }]);"
  foreach bit $block_bits {
    regexp {^(\w+)(\[\d+\])?$} $bit -> base index_text
    set net [net_of $base $index]$index_text
    if {![dict exists $members $net] && ($net eq $bit || [string match slice* $net])} {
      dict set members $net [list "P $net [expr {[dict get $directions $base] eq "input" ? "I" : "O"}]"]
    }
    dict lappend members $net "I slice$index:$bit [expr {[dict get $directions $base] eq "input" ? "I" : "O"}]"
  }
}
dict for {net width} $wire_widths {
  set field [regsub {_\d+_\d+_} $net {_in_}]
  lappend declarations "  wire [expr {[dict exists $buses $field] ? "\[[expr {$width - 1}]:0\] " : ""}]$net;"
}
set verilog $out_dir/$top.v
set handle [open $verilog w]
puts $handle "module $top ([join $ports {, }]);"
puts $handle [join [concat $declarations $bodies] "\n"]
puts $handle "endmodule"
close $handle

# TOP PARASITICS
# The top has no wire, since abutted pins touch and the chip's clock is taken
# to arrive at every pin at once. OpenSTA keeps each instance's part of a net
# that crosses the top apart, so a 1 mOhm resistor joins the pins of every top
# net. Without it the east half of each link and each instance's clock input
# wire would be left out of the delays.
set joins $out_dir/$top.spef
set handle [open $joins w]
puts $handle "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_array\"\n*VERSION \"\""
puts $handle "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
dict for {net pins} $members {
  if {[llength $pins] < 2} {
    continue
  }
  puts $handle "*D_NET $net 0\n*CONN"
  foreach pin $pins {
    puts $handle "*[join $pin { }]"
  }
  puts $handle "*RES"
  set first [lindex $pins 0 1]
  set count 0
  foreach pin [lrange $pins 1 end] {
    puts $handle "[incr count] $first [lindex $pin 1] 0.001"
  }
  puts $handle "*END\n"
}
close $handle

read_verilog $netlist
read_verilog $verilog
link_design $top

# ABUTMENT
# Each bus pin on either side of a link must be on one net with its partner on
# the other instance and nothing else.
puts "\n$instances abutted instances of $design, flat at $corner"
set placed [llength [get_cells -quiet -filter "ref_name == $design" *]]
check [expr {$placed == $instances}] "$placed instances in the test top ($instances)"
set joined 0
set apart {}
for {set index 0} {$index < $instances - 1} {incr index} {
  set west slice$index
  set east slice[expr {$index + 1}]
  foreach pin [concat [get_pins -quiet [list $west/tok_out_* $west/res_out_*]] \
                 [get_pins -quiet [list $east/tok_in_* $east/res_in_*]]] {
    set name [get_full_name $pin]
    if {[string match $west/* $name]} {
      set partner $east/[string map {_out_ _in_} [get_name $pin]]
    } else {
      set partner $west/[string map {_in_ _out_} [get_name $pin]]
    }
    set net [get_nets -quiet -of_objects $pin]
    set on_net {}
    set ports_on_net {}
    if {$net ne "NULL"} {
      set on_net [lmap member [get_pins -of_objects $net] { get_full_name $member }]
      set ports_on_net [get_ports -quiet -of_objects $net]
    }
    if {[lsort $on_net] ne [lsort [list $name $partner]] || [llength $ports_on_net]} {
      lappend apart $name
    } elseif {[string match $west/* $name]} {
      incr joined
    }
  }
}
set message "$joined east bus pins joined directly to the west pin of the next instance"
if {[llength $apart]} {
  append message ", [llength $apart] bus pins not (first: [join [lrange $apart 0 2] {, }])"
}
check [expr {[llength $apart] == 0 && $joined > 0}] $message
if {$failures} {
  puts "flat_array $corner: $instances instances, $failures failed, not timed"
  exit 1
}

# PARASITICS
# The joins are read first, because reading a top net's parasitics clears
# whatever the instances have added to it.
read_spef $joins
for {set index 0} {$index < $instances} {incr index} {
  read_spef -path slice$index $spef
}

# Every driver must have parasitics that reach all of its loads, except a
# driver that drives nothing (spare cells, unused SRAM outputs). The report is
# read line by line, and a line of any other form fails the check.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counts {}
set listed {unannotated {} partial {}}
set unparsed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts $section $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts $section $count
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
    dict lappend listed $section $driver
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
  } elseif {$line ne ""} {
    lappend unparsed $line
  }
}
set message "parasitic annotation report read"
if {[llength $unparsed]} {
  append message ", [llength $unparsed] lines of no known form (first: [lindex $unparsed 0])"
} elseif {[dict size $counts] < 2} {
  append message ", a count is missing"
}
check [expr {[llength $unparsed] == 0 && [dict size $counts] == 2}] $message
set loaded {}
foreach driver [dict get $listed unannotated] {
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1} {
    lappend loaded $driver
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength [get_pins -of_objects $net]] > 1} {
    lappend loaded $driver
  }
}
set partial [dict get $listed partial]
set message "parasitics reach every load, [llength [dict get $listed unannotated]] drivers of nothing have none"
if {[llength $loaded]} {
  append message ", [llength $loaded] drivers with loads have none (first: [join [lrange $loaded 0 2] {, }])"
}
if {[llength $partial]} {
  append message ", [llength $partial] drivers reach only some loads (first: [join [lrange $partial 0 2] {, }])"
}
check [expr {[llength $loaded] == 0 && [llength $partial] == 0}] $message

# CONSTRAINTS
# The model check's constraints, with the block's 10% derate on the SRAM
# macros, whose cells the models do not hold.
set handle [open $arrival]
set words [read $handle]
close $handle
foreach clock {clk ctl_clk} {
  set at [lsearch -exact $words $clock]
  if {$at < 0 || ![string is double -strict [lindex $words [expr {$at + 1}]]]} {
    stop "no mean arrival of $clock in $arrival"
  }
  set ::port_arrival($clock) [lindex $words [expr {$at + 1}]]
}
read_sdc scripts/array_check.sdc
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128 fakeram7_64x256}]

# Each group collects the paths that one clock captures, at a register or at
# the mean arrival outside, so the reset bounds join their own clock's group.
group_path -name clk -to [get_clocks {clk clk_ports}]
group_path -name ctl_clk -to [get_clocks {ctl_clk ctl_clk_ports}]

# TIMING
# A bound without a capture clock, such as a reset's, is listed as unclocked.
proc worst {side args} {
  set result {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "NULL" ? "unclocked" : [string map {_ports ""} [get_name $clock]]}]
    set slack [get_property $end slack]
    if {![dict exists $result $clock] || $slack < [lindex [dict get $result $clock] 0]} {
      dict set result $clock [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $result
}
proc instance_of {name} {
  return [lindex [split $name /] 0]
}

set links {}
for {set index 1} {$index < $instances} {incr index} {
  lappend links {*}[get_pins [list slice$index/tok_in_* slice$index/res_in_*]]
}
set sides {max setup min hold}
set rows {}
foreach {side check} $sides {
  set start [clock seconds]
  dict set rows between $check [worst $side -through $links]
  dict set rows all $check [worst $side]
  set inside {}
  for {set index 0} {$index < $instances} {incr index} {
    set cells [get_cells slice$index/*]
    dict for {clock found} [worst $side -from $cells -to $cells] {
      if {![dict exists $inside $clock] || [lindex $found 0] < [lindex [dict get $inside $clock] 0]} {
        dict set inside $clock $found
      }
    }
  }
  dict set rows inside $check $inside
  puts "$check timed in [expr {[clock seconds] - $start}] s"
}

# TABLE
# The bus pins are registered on clk at both ends, so no path between
# instances may be captured by ctl_clk: the chip's clock bounds cover no such
# crossing. Every other row must have paths.
puts "\n$instances abutted instances of $design at $corner, flat from the routed netlist and its parasitics"
puts [format "%-20s %-8s %-6s %10s  %s" paths clock check slack_ps "worst path"]
set labels {between "between instances" inside "inside instances" all "all paths"}
foreach {class label} $labels {
  foreach clock {clk ctl_clk unclocked} {
    foreach {side check} $sides {
      set found [expr {[dict exists $rows $class $check $clock] ? [dict get $rows $class $check $clock] : ""}]
      if {$found eq "" && $clock eq "unclocked"} {
        continue
      }
      if {$found eq ""} {
        puts [format "%-20s %-8s %-6s %10s" $label $clock $check none]
        if {!($class eq "between" && $clock eq "ctl_clk")} {
          check 0 "no $check path $label on $clock"
        }
        continue
      }
      lassign $found slack startpoint endpoint
      set where "[instance_of $startpoint] to [instance_of $endpoint]"
      puts [format "%-20s %-8s %-6s %10.2f  %s" $label $clock $check $slack $where]
      if {$class eq "between" && $clock eq "ctl_clk"} {
        check 0 "$check path between instances captured by ctl_clk, from $startpoint to $endpoint"
      } elseif {$slack < 0} {
        check 0 "$check $label on $clock: [format %.2f $slack] ps from $startpoint to $endpoint"
      }
    }
  }
}

# PATHS
# Every link joins the same netlist and parasitics, so the worst paths into
# slice1 stand for all of them.
set report $out_dir/flat_array_$corner.rpt
file delete $report
set first_link [get_pins {slice1/tok_in_* slice1/res_in_*}]
foreach {side check} $sides {
  report_checks -path_delay $side -through $first_link -group_path_count 5 -unique_paths_to_endpoint \
    -format full_clock_expanded -digits 2 >> $report
}
foreach {side check} $sides {
  foreach clock {clk ctl_clk} {
    if {[dict exists $rows inside $check $clock]} {
      set cells [get_cells [instance_of [lindex [dict get $rows inside $check $clock] 1]]/*]
      report_checks -path_delay $side -from $cells -to $cells -path_group $clock \
        -format full_clock_expanded -digits 2 >> $report
    }
  }
}
puts "paths in $report"

if {$failures} {
  puts "flat_array $corner: $instances instances, $failures failed"
  exit 1
}
puts "flat_array $corner: $instances instances, setup and hold met on every path"
exit 0

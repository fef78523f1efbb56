# PATH TABLE
# The worst setup path of each pipeline stage and interface, for the Speed
# grade section of the plan. OpenSTA times a routed netlist with its
# extracted parasitics at SS under a grade's functional constraints, as the
# sign-off command times it, and sorts the worst path into every endpoint by
# where it starts and ends.
#
# PATH_NETLIST  routed netlist (6_final.v)
# PATH_SPEF     its parasitics at SS, or empty to time without them
# GRADE_FILE    the grade's settings file, as the constraints read it, or
#               empty for the 1.4 GHz grade
# PATH_TABLE    output: one row a group, then the worst path of each group
set design $::env(DESIGN)
set nldm $::env(PLATFORM_DIR)/lib/NLDM
set table $::env(PATH_TABLE)

foreach vt {L R SL} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram7_64x256.lib
read_verilog $::env(PATH_NETLIST)
link_design $design

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
if {$::env(PATH_SPEF) ne ""} {
  read_spef $::env(PATH_SPEF)
  # The port budgets pick their reference register by the extracted arrival.
  read_sdc constraints/func.sdc
}
set period [get_property [get_clocks clk] period]

# GROUPS
# The first rule that matches a path names its group. Names are those of the
# flat netlist, where a register keeps its RTL name. A derivative's top holds
# the block as u_attn, so its names carry that prefix.
set rules {
  {\.u_score\.}                                                  {score unit}
  {\.u_bias\.}                                                   {bias gather and select}
  {\.u_softmax\.(score|ceiling|maximum|score_floor|score_fraction|shift_2)} {running maximum}
  {\.u_softmax\.}                                                {exp2 and probability}
  {\.u_accum\.}                                                  {P.V accumulate}
  {\.u_normalizer\.}                                             {normalizer}
  {^(u_attn\.)?(u_spine|u_egress|u_tap)\.}                       {bus spine}
  {^(u_attn\.)?(u_regs|u_bridge)\.}                              {slave}
  {^(u_attn\.)?g_pipe\[\d\]\.u_pipe\.}                           {pipe control}
}
proc group_of {start end start_clock end_clock} {
  global rules
  if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
    return "crossing $start_clock to $end_clock"
  }
  if {[regexp {\.u_macro/} $start]} {
    return "SRAM reads"
  }
  if {[regexp {\.u_macro/} $end]} {
    return "SRAM writes"
  }
  foreach name [list $start $end] side {input output} {
    if {[regexp {^(tok|res)_(in|out)_} $name]} {
      return "bus ports ($side)"
    }
    if {[regexp {^(s_axi_|irq)} $name]} {
      return "slave ports ($side)"
    }
    if {[regexp {^scan_} $name]} {
      return "scan ports"
    }
    if {[regexp {^(rst_n|ctl_rst_n)} $name]} {
      return "resets"
    }
  }
  foreach {pattern name} $rules {
    if {[regexp $pattern $end]} {
      return $name
    }
  }
  return "other"
}

# PATHS
# A path from an unclocked start (a reset under set_max_delay) has no clock.
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# One path for each endpoint, the worst, in every path group.
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
array set worst {}
array set worst_path {}
array set failing {}
array set total {}
array set endpoints {}
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [clock_name [get_property $path startpoint_clock]]
  set end_clock [clock_name [get_property $path endpoint_clock]]
  set group [group_of $start $end $start_clock $end_clock]
  if {![info exists endpoints($group)]} {
    set endpoints($group) 0
    set failing($group) 0
    set total($group) 0.0
  }
  incr endpoints($group)
  if {$slack < 0} {
    incr failing($group)
    set total($group) [expr {$total($group) + $slack}]
  }
  if {![info exists worst($group)] || $slack < $worst($group)} {
    set worst($group) $slack
    set worst_path($group) [list $start $end]
  }
}
if {![array size worst]} {
  error "path table: no timed path found"
}

proc pin_or_port {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  return [get_ports $name]
}

# TABLE
set handle [open $table w]
puts $handle [format "# clk period %.0f ps, SS, netlist %s" $period $::env(PATH_NETLIST)]
puts $handle [format "%-30s %9s %9s %10s %8s  %s" group slack_ps failing tns_ps ends "worst path (start -> end)"]
set order [lsort -command {apply {{a b} {
  upvar #0 worst worst
  expr {$worst($a) < $worst($b) ? -1 : ($worst($a) > $worst($b) ? 1 : 0)}
}}} [array names worst]]
foreach group $order {
  lassign $worst_path($group) start end
  puts $handle [format "%-30s %9.1f %9d %10.1f %8d  %s -> %s" $group $worst($group) $failing($group) \
    $total($group) $endpoints($group) $start $end]
}
# The whole block as the timer gives it, beside the sum of the rows.
set all_failing 0
foreach group $order {
  incr all_failing $failing($group)
}
puts $handle [format "%-30s %9.1f %9d %10.1f %8d  timer: worst %.1f ps, total negative %.1f ps" "all rows" \
  $worst([lindex $order 0]) $all_failing [tcl::mathop::+ {*}[lmap group $order {set total($group)}]] \
  [llength $paths] [worst_slack -max] [total_negative_slack -max]]
puts $handle ""
foreach group $order {
  puts $handle "## $group"
  close $handle
  lassign $worst_path($group) start end
  set command [list report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1]
  with_output_to_variable text $command
  set handle [open $table a]
  puts $handle $text
}
close $handle
puts [exec sed -n {1,/^$/p} $table]

# Every stage of the design has endpoints, so a group without any means that
# its rule no longer matches the names.
set absent {}
foreach {pattern name} $rules {
  if {![info exists worst($name)]} {
    lappend absent $name
  }
}
if {[llength $absent]} {
  puts "FAIL  no path in the groups: [join $absent {, }]"
  exit 1
}

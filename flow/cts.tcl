source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set block [ord::get_db_block]


# CLOCK TREES
# The tree is built from buffers of the lowest threshold, since its insertion
# delay is bounded for abutment and 5% of it is lost to derates on every path.
# The SRAM clock pins stay on the clock net, so the tree builder puts them on
# leaves that it sizes and balances them with the registers. Without a skew
# bound the builder spends skew on data paths, which costs hold cells at FF.
set tree_vt $::env(CLOCK_VT)
foreach cell {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$tree_vt]
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$tree_vt \
  -buf_list [list BUFx4f_ASAP7_75t_$tree_vt BUFx6f_ASAP7_75t_$tree_vt BUFx8_ASAP7_75t_$tree_vt \
    BUFx12f_ASAP7_75t_$tree_vt BUFx16f_ASAP7_75t_$tree_vt] \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 40 \
  {*}[clock_tree_options 35]

set db [ord::get_db]

# CONTROL CLOCK DELAY
# The ctl_clk tree is far smaller than the clk tree. Buffers ahead of its root
# bring its mean arrival to that of clk, so that crossings between the two and
# abutted neighbours see one insertion delay. The constraints are read again
# once the trees are estimated, since port budgets count from the mean arrival.
estimate_parasitics -placement
read_constraints 1

set delay_master [$db findMaster BUFx2_ASAP7_75t_[lindex $::env(VT_LIST) 0]]
set control_port [$block findBTerm ctl_clk]
set control_root [[lindex [[$control_port getNet] getITerms] 0] getInst]
set root_location [$control_root getLocation]
for {set step 0} {$step < 24} {incr step} {
  set core_mean [mean_clock_arrival clk slow]
  set control_mean [mean_clock_arrival ctl_clk slow]
  puts [format "CLOCKS mean arrival clk %.1f, ctl_clk %.1f" $core_mean $control_mean]
  if {$control_mean > $core_mean - 8.0} {
    break
  }
  set port_net [$control_port getNet]
  set loads [$port_net getITerms]
  set buffer [odb::dbInst_create $block $delay_master ctl_clk_delay_$step]
  set net [odb::dbNet_create $block ctl_clk_delayed_$step]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [lindex $root_location 0] [lindex $root_location 1]
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
read_constraints 1

# SCAN ORDER
# Chains were stitched by location before the tree existed, so neighbours in a
# chain can sit on leaves far apart in arrival, and every shift path where the
# capturing flop is clocked later needs hold cells. Each chain is put in order
# of falling clock arrival, leaf by leaf, which keeps its members and length.
proc chain_successor {net} {
  set seen {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch -exact $seen $output] < 0} {
            lappend seen $output
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return [list none ""]
}

proc sync_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {rst_n ctl_rst_n}} {
      return 1
    }
  }
  return 0
}

estimate_parasitics -placement
set moved_links 0
for {set chain 0} {$chain < 16} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]

  # Present order, from the scan input to the scan output.
  set flops {}
  set net $in_net
  while 1 {
    lassign [chain_successor $net] kind object
    if {$kind eq "port"} {
      break
    }
    if {$kind ne "flop"} {
      error "scan chain $chain broken after net [$net getName]"
    }
    lappend flops $object
    set net [[$object findITerm QN] getNet]
  }

  # The first SI pin's net, and the pin that starts the path to the scan
  # output. The path is walked back from the port through buffers that serve
  # it alone, so a buffer that also drives logic keeps its input.
  set first_input [[[lindex $flops 0] findITerm SI] getNet]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_pin ""
  set net [$out_port getNet]
  while 1 {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    set out_pin [$driver findITerm A]
    set net [$out_pin getNet]
  }

  # Leaves in order of falling mean arrival, members in their stitched order.
  array unset leaf_members
  array unset leaf_sum
  set leaves {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![info exists leaf_members($leaf)]} {
      lappend leaves $leaf
      set leaf_sum($leaf) 0.0
    }
    lappend leaf_members($leaf) $inst
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
    set leaf_sum($leaf) [expr {$leaf_sum($leaf) + [get_property $pin arrival_max_rise]}]
  }
  set keyed {}
  foreach leaf $leaves {
    lappend keyed [list $leaf [expr {$leaf_sum($leaf) / [llength $leaf_members($leaf)]}]]
  }
  set order {}
  foreach entry [lsort -real -decreasing -index 1 $keyed] {
    lappend order {*}$leaf_members([lindex $entry 0])
  }
  foreach end {0 end} inward {1 end-1} {
    if {[sync_first_stage [lindex $order $end]]} {
      set held [lindex $order $end]
      lset order $end [lindex $order $inward]
      lset order $inward $held
    }
  }

  # Relink the SI pins, then the chain's output.
  set net $first_input
  foreach inst $order {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
      incr moved_links
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$out_pin ne ""} {
    # The path may start at the kept port buffer itself.
    set out_inst [$out_pin getInst]
    set kept [$out_inst isDoNotTouch]
    $out_inst setDoNotTouch 0
    $out_pin disconnect
    $out_pin connect $net
    $out_inst setDoNotTouch $kept
  } else {
    $out_port disconnect
    $out_port connect $net
  }
  puts "SCAN chain $chain: [llength $order] flops on [llength $leaves] leaves"
}
puts "SCAN $moved_links shift links moved"

# Buffers that fed only moved SI pins are left without loads.
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }
}
repair_design -slew_margin 10
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Hold repair pads only the ends that miss the margin. By default it also pads
# ends that meet it narrowly, which took over 5,000 cells in the routing stage.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
# Hold buffers on long wires can break the slew limit at SS, so the
# electrical repair runs again after them, and hold once more after that.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
detailed_placement
check_placement -verbose

# The spare flip-flops are kept from repair once the tree and the chain order
# are built, since the tree builder can't take a sink that may not be touched.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_skew -hold >> $build/reports/4_cts_skew.rpt
puts [exec cat $build/reports/4_cts_skew.rpt]

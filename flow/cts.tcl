source $::env(FLOW_DIR)/setup.tcl
load_stage 3_place
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead
# of their launch flops. Their clock pins are taken off before the tree and
# joined to it afterwards, next to the leaf of the flops that launch them.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREES
# The tree is built from buffers of the lowest threshold, since its insertion
# delay is bounded for abutment and 5% of it is lost to derates on every path.
set tree_vt $::env(CLOCK_VT)
foreach cell {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f} {
  unset_dont_use [get_lib_cells */${cell}_ASAP7_75t_$tree_vt]
}
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_$tree_vt \
  -buf_list [list BUFx4f_ASAP7_75t_$tree_vt BUFx6f_ASAP7_75t_$tree_vt BUFx8_ASAP7_75t_$tree_vt \
    BUFx12f_ASAP7_75t_$tree_vt BUFx16f_ASAP7_75t_$tree_vt] \
  -sink_clustering_size 32 \
  -sink_clustering_max_diameter 40

# Repair may have put buffers after the launch flop, so the search walks back
# through them.
proc launch_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Each clock pin gets a leaf buffer of its own beside the macro, fed from the
# net ahead of the launch flops' leaf, so the macro's pin load and wire do not
# slow that leaf.
set db [ord::get_db]
set sram_clock_buffer [$db findMaster BUFx12f_ASAP7_75t_$tree_vt]
set index 0
foreach pin $sram_clock_pins {
  set macro [$pin getInst]
  set flop ""
  foreach input {ce_in we_in addr_in[0]} {
    set flop [launch_flop [$macro findITerm $input]]
    if {$flop ne ""} {
      break
    }
  }
  if {$flop eq ""} {
    error "[$macro getName]: no control input is launched by a flop"
  }
  set leaf_net [[$flop findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed_net [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_clock_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
    set y [expr {[$macro_box yMin] - [ord::microns_to_dbu 3.0]}]
  } else {
    set y [expr {[$macro_box yMax] + [ord::microns_to_dbu 2.5]}]
  }
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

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

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# Hold buffers on long wires can break the slew limit at SS, so the
# electrical repair runs again after them, and hold once more after that.
repair_design -slew_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 4_cts

# REPORTS
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > $build/reports/4_cts_skew.rpt
report_clock_skew -hold >> $build/reports/4_cts_skew.rpt
puts [exec cat $build/reports/4_cts_skew.rpt]

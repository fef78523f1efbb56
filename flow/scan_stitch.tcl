# SCAN STITCH
# Chains 0 to 14 hold the clk flip-flops and chain 15 the ctl_clk ones. The clk
# flops are cut into 15 strips of equal count from west to east; each chain runs
# south through the west half of its strip and back north through the east half,
# so it starts and ends near its pins on the north edge.
set block [ord::get_db_block]
set clk_chains 15
set control_chain 15
set asynchronous_inputs {rst_n ctl_rst_n}

# Follow a clock pin back through gates and buffers to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next $input
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain order of one strip: down the west half, up the east half.
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A synchronizer's first stage is taken from the chain ends, where a scan port
# would meet it directly.
proc first_stage {inst} {
  global asynchronous_inputs
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $asynchronous_inputs} {
      return 1
    }
  }
  return 0
}

proc keep_ends_clear {chain} {
  foreach end {0 end} inward {1 end-1} {
    if {[first_stage [lindex $chain $end]]} {
      set held [lindex $chain $end]
      lset chain $end [lindex $chain $inward]
      lset chain $inward $held
    }
  }
  return $chain
}

# FLOPS BY DOMAIN
set clk_flops {}
set control_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  lassign [center $inst] x y
  switch -- $port {
    clk {lappend clk_flops [list $inst $x $y]}
    ctl_clk {lappend control_flops [list $inst $x $y]}
    default {error "flop [$inst getName] has no clock port"}
  }
}

set by_x [lsort -integer -index 1 $clk_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  set chain_flops($chain) [keep_ends_clear [strip_order [lrange $by_x $first $last]]]
}
set chain_flops($control_chain) [keep_ends_clear [strip_order $control_flops]]

# CONNECTIONS
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc remove_if_idle {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

foreach chain [lsort -integer [array names chain_flops]] {
  set flops $chain_flops($chain)
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_in_$chain"]
    $in_port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # The port buffer left by the tied output now drives the chain's last flop.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set buffer_input ""
  if {$driver ne "" && [llength [$port_net getITerms]] == 1} {
    set buffer_input [$driver findITerm A]
  }
  if {$buffer_input ne "" && $buffer_input ne "NULL"} {
    set tie_net [$buffer_input getNet]
    $buffer_input connect $net
    remove_if_idle $tie_net
  } else {
    $out_port disconnect
    $out_port connect $net
    remove_if_idle $port_net
  }
  puts "SCAN chain $chain: [llength $flops] flops"
}

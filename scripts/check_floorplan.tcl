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
proc um {value} {
  return [ord::dbu_to_microns $value]
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# OUTLINE AND UTILIZATION
set ratio [expr {$die_height / $die_width}]
check [expr {abs($ratio - 1.5) < 0.005}] [format "outline %.3f x %.3f um, height over width %.4f (3:2, west and east long)" \
  $die_width $die_height $ratio]

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set vt_count(SL) 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr cell_count
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
      incr vt_count(SL)
    }
  }
}
# A speed grade keeps the 1.4 GHz grade's outline, so its own netlist sets the
# utilization at the start, which its settings give.
set utilization [expr {100.0 * $cell_area / $core_area}]
if {[info exists ::env(START_UTILIZATION)]} {
  set start $::env(START_UTILIZATION)
  if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
    source $::env(GRADE_FILE)
    set start $::grade_start_utilization
  }
  check [expr {abs($utilization - $start) <= 1.0}] \
    [format "utilization %.1f%% against %s%% at the start" $utilization $start]
} else {
  check [expr {$utilization <= 80.0}] [format "utilization %.1f%% (at most 80%% once placed)" $utilization]
}
if {[info exists ::env(START_UTILIZATION)]} {
  puts "check_floorplan: $failures failed"
  exit [expr {$failures > 0}]
}
set slvt_share [expr {$cell_count ? 100.0 * $vt_count(SL) / $cell_count : 0.0}]
check [expr {$slvt_share <= 28.0}] [format "SLVT %d of %d cells, %.1f%% (at most 28%%)" $vt_count(SL) $cell_count $slvt_share]

# MACROS
# Each pipe has seven macros, and the pipes are counted by the names of their
# cells. With two pipes, pipe 0 takes the north row and pipe 1 the south row.
# A single pipe keeps its Q, K and V macros in the north row, and its bias
# macro stands on the south edge in R0, facing a channel of its own.
set pipe_ids {}
foreach inst [$block getInsts] {
  if {[regexp {g_pipe\\?\[([0-9]+)\\?\]} [$inst getName] -> pipe] && $pipe ni $pipe_ids} {
    lappend pipe_ids $pipe
  }
}
set pipes [llength $pipe_ids]
if {$pipes == 1} {
  array set expected {0,lo {R180 north} 0,hi {MX north} 0,bias {R0 south}}
} else {
  array set expected {
    0,lo {R180 north} 0,hi {MX north} 0,bias {MX north}
    1,lo {MY south} 1,hi {R0 south} 1,bias {R0 south}
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {pipe\[?([0-9]+)} $name -> pipe]} {
    check 0 "macro $name belongs to no pipe"
    continue
  }
  if {[regexp {\.macro\[([0-5])\]\.} $name -> index]} {
    set slot [expr {$index % 2 ? "hi" : "lo"}]
  } elseif {[regexp {bias_table} $name]} {
    set slot bias
  } else {
    check 0 "macro $name has no slot"
    continue
  }
  if {![info exists expected($pipe,$slot)]} {
    check 0 "macro $name has no place among $pipes pipes"
    continue
  }
  lappend macros [list $inst $pipe $slot]
}
check [expr {$pipes in {1 2} && [llength $macros] == 7 * $pipes}] \
  "[llength $macros] macros ([expr {7 * $pipes}] for [expr {$pipes == 1 ? "one pipe" : "$pipes pipes"}])"

set core_llx [um [$core xMin]]
set core_urx [um [$core xMax]]
set core_lly [um [$core yMin]]
set core_ury [um [$core yMax]]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc covered {llx lly urx ury} {
  global blockages
  foreach box $blockages {
    lassign $box bllx blly burx bury
    if {$bllx <= $llx + 0.01 && $burx >= $urx - 0.01 && $blly <= $lly + 0.01 && $bury >= $ury - 0.01} {
      return 1
    }
  }
  return 0
}

foreach entry $macros {
  lassign $entry inst pipe slot
  set name [$inst getName]
  set orient [$inst getOrient]
  lassign $expected($pipe,$slot) expected_orient edge
  check [expr {$orient eq $expected_orient}] "$name orientation $orient ($expected_orient)"
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] llx lly urx ury
  if {$edge eq "north"} {
    check [expr {$core_ury - $ury < 0.05}] "$name against the north core edge"
  } else {
    check [expr {$lly - $core_lly < 0.05}] "$name against the south core edge"
  }
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement is fixed"

  # The pin edge must face a channel of at least 6 um that holds no cells.
  set pin_west [expr {$orient in {R0 MX}}]
  set channel_llx [expr {$pin_west ? $llx - 6.0 : $urx}]
  set channel_urx [expr {$pin_west ? $llx : $urx + 6.0}]
  set clear 1
  foreach other $macros {
    set other_box [[lindex $other 0] getBBox]
    if {[lindex $other 0] eq $inst} {
      continue
    }
    if {[um [$other_box xMax]] > $channel_llx + 0.01 && [um [$other_box xMin]] < $channel_urx - 0.01 &&
        [um [$other_box yMax]] > $lly && [um [$other_box yMin]] < $ury} {
      set clear 0
    }
  }
  check $clear "$name pins face an open channel"
  check [covered $channel_llx [expr {max($lly, $core_lly)}] $channel_urx [expr {min($ury, $core_ury)}]] \
    "$name channel carries a placement blockage"
}

# KEEP-OUTS
set halo 1.0
set crowded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [$inst getBBox]
  lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] llx lly urx ury
  foreach entry $macros {
    set macro_box [[lindex $entry 0] getBBox]
    if {$urx > [um [$macro_box xMin]] - $halo && $llx < [um [$macro_box xMax]] + $halo &&
        $ury > [um [$macro_box yMin]] - $halo && $lly < [um [$macro_box yMax]] + $halo} {
      lappend crowded [$inst getName]
    }
  }
  foreach blockage $blockages {
    lassign $blockage bllx blly burx bury
    if {$urx > $bllx && $llx < $burx && $ury > $blly && $lly < $bury} {
      lappend crowded [$inst getName]
    }
  }
}
check [expr {[llength $crowded] == 0}] "no cell within $halo um of a macro or in a channel ([llength $crowded], first: [lrange $crowded 0 2])"

# PINS
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}
set die_urx [$die xMax]
set die_ury [$die yMax]
set wrong_side {}
set wrong_layer {}
set unlevel {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set place [pin_place $bterm]
  if {$place eq ""} {
    lappend wrong_side $name
    continue
  }
  lassign $place layer x y
  if {[regexp {^(tok|res)_in_(.*)$} $name -> bus field]} {
    set side [expr {$x == [$die xMin] + 0 || $x < [ord::microns_to_dbu 1.0] ? "west" : "other"}]
    if {$side ne "west"} { lappend wrong_side $name }
    if {$layer ni {M4 M6}} { lappend wrong_layer $name }
    set partner [$block findBTerm ${bus}_out_$field]
    if {$partner eq "NULL"} {
      lappend unlevel $name
    } else {
      lassign [pin_place $partner] partner_layer partner_x partner_y
      if {$partner_y != $y || $partner_layer ne $layer || $partner_x < $die_urx - [ord::microns_to_dbu 1.0]} {
        lappend unlevel $name
      }
    }
  } elseif {[regexp {^(tok|res)_out_} $name]} {
    if {$x < $die_urx - [ord::microns_to_dbu 1.0]} { lappend wrong_side $name }
    if {$layer ni {M4 M6}} { lappend wrong_layer $name }
  } else {
    if {$y < $die_ury - [ord::microns_to_dbu 1.0]} { lappend wrong_side $name }
    if {$layer ne "M5"} { lappend wrong_layer $name }
  }
}
check [expr {[llength $wrong_side] == 0}] "pin sides, bus west and east, the rest north ([llength $wrong_side] wrong: [lrange $wrong_side 0 4])"
check [expr {[llength $wrong_layer] == 0}] "pin layers, bus M4 and M6, north M5 ([llength $wrong_layer] wrong: [lrange $wrong_layer 0 4])"
check [expr {[llength $unlevel] == 0}] "every east bus pin level with its west partner ([llength $unlevel] not: [lrange $unlevel 0 4])"

# ROUTING LAYERS
set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      # Landing pads of stacked vias are left out.
      if {![$box isVia] && max([$box getDX], [$box getDY]) > [ord::microns_to_dbu 1.0]} {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
check [expr {[llength $supply_layers] > 0 && [llength [lsearch -all -inline -not -regexp $supply_layers {^M[125689]$}]] == 0}] \
  "supply straps on M1, M2, M5, M6, M8 and M9 only ($supply_layers)"
check [expr {$supply_pin_layers eq "M9"}] "supply pins on M9 ($supply_pin_layers)"
set high_signal {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[[$decoder getLayer] getRoutingLevel] > 7} {
      lappend high_signal [$net getName]
      break
    }
  }
}
check [expr {[llength $high_signal] == 0}] "no signal wire above M7 ([llength $high_signal])"

# SCAN CHAINS
set plain_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain_flops
  } elseif {[string match SDFH* $master_name]} {
    lappend scan_flops $inst
  }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ($plain_flops plain)"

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
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next $input
          }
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
proc first_stage {inst} {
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

# Follow each chain from its input port: a net's scan flop loads by SI, through
# the buffers and inverter pairs of repair, to the port of the same index at the end.
proc next_in_chain {net} {
  set front [list $net]
  set port {}
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          set port [list port [$bterm getName]]
        }
      }
    }
    set front $next_front
  }
  return $port
}

array unset in_chain
set lengths {}
set chain_ok 1
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set step [next_in_chain [$port getNet]]
  set flops {}
  set domains {}
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    if {[info exists in_chain([$inst getId])]} {
      break
    }
    set in_chain([$inst getId]) $chain
    lappend flops $inst
    lappend domains [clock_port [$inst findITerm CLK]]
    set step [next_in_chain [[$inst findITerm QN] getNet]]
  }
  set domains [lsort -unique $domains]
  set length [llength $flops]
  set ends_ok [expr {$length > 0 && ![first_stage [lindex $flops 0]] && ![first_stage [lindex $flops end]]}]
  set end_ok [expr {$step eq [list port "scan_out\[$chain\]"]}]
  set domain_ok [expr {$domains eq ($chain == 15 ? "ctl_clk" : "clk")}]
  check [expr {$ends_ok && $end_ok && $domain_ok}] \
    "chain $chain: $length flops on {$domains}, ends at [lindex $step 1], ends clear of synchronizers $ends_ok"
  if {$chain < 15} {
    lappend lengths $length
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "clk chains $shortest to $longest flops (within 10%)"
check [expr {[array size in_chain] == [llength $scan_flops]}] "[array size in_chain] of [llength $scan_flops] scan flops on a chain"

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}

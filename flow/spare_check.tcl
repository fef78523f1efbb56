# SPARE CHECKS
# Every spare keeps its master, its fixed place and its tie. Gates keep open
# outputs, and each flip-flop stays on a clock net with its scan enable. Spares
# that an ECO has used are counted but not checked.
source [file join [file dirname [info script]] spare_plan.tcl]

proc check_spares {expected {used {}}} {
  global spare_gates control_gates spare_flop spare_tie
  set plan_masters [concat $spare_gates $control_gates [list $spare_flop $spare_tie]]
  set block [ord::get_db_block]
  set count 0
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    incr count
    set name [$inst getName]
    if {$name in $used} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$master ni $plan_masters} {
      lappend faults "$name has master $master"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match SDF* $master]} {
        switch -- $pin {
          D {
            if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
              lappend faults "$name/D is not tied"
            }
          }
          CLK {
            if {$net eq "NULL" || ([$net getSigType] ne "CLOCK" && [$net getName] ni {clk ctl_clk})} {
              lappend faults "$name/CLK is not on a clock net"
            }
          }
          SE - SI - QN {
            if {$net eq "NULL"} {
              lappend faults "$name/$pin is open"
            }
          }
        }
      } elseif {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
          lappend faults "$name/$pin is not tied"
        }
      } elseif {[$iterm isOutputSignal] && ![string match TIELO* $master]} {
        if {$net ne "NULL"} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      }
    }
  }
  if {$count != $expected} {
    lappend faults "$count spare cells, $expected expected"
  }
  foreach fault [lrange $faults 0 19] {
    puts "SPARE fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] spare faults"
  }
  puts "SPARES $count cells intact"
}

# REACH
# The Manhattan distance from the centre of every logic cell to the nearest
# group, and from every ctl_clk register to the nearest control group.
proc spare_centres {pattern} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> group]} {
      set box [$inst getBBox]
      lappend xs($group) [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys($group) [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set centres {}
  foreach group [array names xs] {
    set n [llength $xs($group)]
    lappend centres [list [expr {[tcl::mathop::+ {*}$xs($group)] / $n}] [expr {[tcl::mathop::+ {*}$ys($group)] / $n}]]
  }
  return $centres
}

proc farthest_from {centres filter} {
  set block [ord::get_db_block]
  set worst 0
  set worst_name ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![{*}$filter $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest -1
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  return [list [ord::dbu_to_microns $worst] $worst_name]
}

proc any_cell {inst} {
  return 1
}

proc control_register {inst} {
  return [expr {[string match SDF* [[$inst getMaster] getName]] && [string match *u_regs.* [$inst getName]]}]
}

proc check_spare_reach {logic_limit control_limit} {
  lassign [farthest_from [spare_centres {^spare_(g[0-9]+_[0-9]+)_}] any_cell] logic logic_cell
  lassign [farthest_from [spare_centres {^spare_(control[0-9]+)_}] control_register] control control_cell
  puts [format "SPARES reach: logic cells %.1f um (%s), control registers %.1f um (%s)" \
    $logic $logic_cell $control $control_cell]
  if {$logic > $logic_limit || $control > $control_limit} {
    error "spare reach over $logic_limit um or $control_limit um"
  }
}

# THRESHOLD SWAP
# Cells on the worst path into every end that misses the margin move from LVT
# or RVT to SLVT, the worst ends first, in rounds, until no end misses or the
# SLVT share reaches its cap. An SLVT cell has the footprint and pins of its
# LVT and RVT twins, so the swap moves no cell and no wire. Registers, clock
# gates and the clock tree are left as they are, and so are cells marked
# do-not-touch (port buffers, spares).
proc swap_candidate {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TIE|FILL|TAP|DECAP)} $base]} {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

proc threshold_counts {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc swap_threshold {margin cap rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [threshold_counts] total slvt
    set room [expr {int($cap / 100.0 * $total) - $slvt}]
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set ends [llength $paths]
    set chosen {}
    array unset seen
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
          continue
        }
        set name [get_full_name [$pin instance]]
        if {[info exists seen($name)]} {
          continue
        }
        set seen($name) 1
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        set twin [swap_candidate [$inst getMaster]]
        if {$twin eq "" || $twin eq "NULL"} {
          continue
        }
        lappend chosen [list $inst $twin]
      }
      if {[llength $chosen] >= $room} {
        break
      }
    }
    set chosen [lrange $chosen 0 [expr {$room - 1}]]
    foreach pair $chosen {
      lassign $pair inst twin
      $inst swapMaster $twin
    }
    puts [format "THRESHOLD round %d: %d ends under %.1f ps, %d cells to SLVT, SLVT %d of %d cells (%.1f%%), worst slack %.1f ps" \
      $round $ends $margin [llength $chosen] [expr {$slvt + [llength $chosen]}] $total \
      [expr {100.0 * ($slvt + [llength $chosen]) / $total}] [worst_slack -max]]
    if {$ends == 0 || [llength $chosen] == 0} {
      break
    }
  }
}

# A grade sets the margin of each stage's swap and the cap. The 1.4 GHz grade
# sets none, and its stages swap nothing.
proc grade_swap {stage} {
  if {![info exists ::grade_swap_margin($stage)]} {
    return
  }
  swap_threshold $::grade_swap_margin($stage) $::grade_swap_cap 8
}

# MACRO ROWS
# Each pipe has one row of seven macros along its outer edge, pipe 0 north and
# pipe 1 south as mirror images. Both macro types have every signal pin on their
# west edge on M4. The low half of each Q, K and V pair is mirrored, so the pair's
# pins face each other across one channel, and the bias macro ends the row with
# its pins facing a channel of its own.
#
# The clock, enables and address sit at the top end of the pin edge in R0, so
# each macro is turned to bring that end next to the logic. Facing the outer
# edge, the clock pin would hang on 90 um of wire and miss the clock slew limit.
set row_order {q_lo q_hi k_lo k_hi v_lo v_hi bias}
# Q, K and V are the pipe's macros 0 to 5, low half first, and the bias table
# has a macro of its own.
set slot_pattern {
  q_lo {\.macro\[0\]\.}
  q_hi {\.macro\[1\]\.}
  k_lo {\.macro\[2\]\.}
  k_hi {\.macro\[3\]\.}
  v_lo {\.macro\[4\]\.}
  v_hi {\.macro\[5\]\.}
  bias {\.bias_table\.}
}
set orient_north {q_lo R180 q_hi MX k_lo R180 k_hi MX v_lo R180 v_hi MX bias MX}
set orient_south {q_lo MY q_hi R0 k_lo MY k_hi R0 v_lo MY v_hi R0 bias R0}

# Find each pipe's macros by master and name.
array unset slot_inst
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {pipe\[?([0-9]+)} $name -> pipe]} {
    error "macro $name belongs to no pipe"
  }
  set found {}
  foreach {slot pattern} $slot_pattern {
    if {[regexp -nocase $pattern $name]} {
      lappend found $slot
    }
  }
  if {[llength $found] != 1} {
    error "macro $name matches slots {$found}"
  }
  set slot_inst($pipe,[lindex $found 0]) $inst
}

# The pipes are counted by their macros.
set pipes [llength [lsort -unique [lmap key [array names slot_inst] {lindex [split $key ,] 0}]]]
set back_gap 1.08

# Pins of the macros sit on M4 tracks (offset and pitch of the platform's tracks).
set m4_offset 0.012
set m4_pitch 0.048

proc pin_track_shift {inst direction} {
  global m4_offset m4_pitch
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      break
    }
  }
  set center [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set rest [expr {fmod($center - $m4_offset, $m4_pitch)}]
  if {$rest < 0.0005 || $rest > $m4_pitch - 0.0005} {
    return 0.0
  }
  if {$direction < 0} {
    return [expr {-$rest}]
  }
  return [expr {$m4_pitch - $rest}]
}

if {$pipes == 2} {
  # The backs of two pairs stand a halo apart. The three pair channels and the
  # bias channel share what is left of the core width.
  set row_width 0.0
  foreach slot $row_order {
    set master [$slot_inst(0,$slot) getMaster]
    set row_width [expr {$row_width + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set channel [expr {($core_urx - $core_llx - $row_width - 2 * $back_gap) / 4.0}]
  set channel [expr {floor($channel / $site_width) * $site_width}]
  puts [format "MACROS row %.2f um, channel %.3f um" $row_width $channel]
  if {$channel < 6.0} {
    error "core too narrow for the macro row"
  }
  set gap_after {q_lo channel q_hi back k_lo channel k_hi back v_lo channel v_hi channel}


  foreach pipe {0 1} {
    if {$pipe == 0} {
      array set orient $orient_north
    } else {
      array set orient $orient_south
    }
    set x $core_llx
    foreach slot $row_order {
      set inst $slot_inst($pipe,$slot)
      set master [$inst getMaster]
      set width [ord::dbu_to_microns [$master getWidth]]
      set height [ord::dbu_to_microns [$master getHeight]]
      if {$slot eq "bias"} {
        set x [expr {floor(($core_urx - $width - $core_llx) / $site_width) * $site_width + $core_llx}]
      }
      if {$pipe == 0} {
        set y [expr {$core_ury - $height}]
      } else {
        set y $core_lly
      }
      $inst setOrient $orient($slot)
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      set y [expr {$y + [pin_track_shift $inst [expr {$pipe == 0 ? -1 : 1}]]}]
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus FIRM
      set macro_box($pipe,$slot) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      puts [format "MACRO %-44s %-5s %-4s at %8.3f %8.3f" [$inst getName] $slot $orient($slot) $x $y]

      set index [lsearch $gap_after $slot]
      if {$index >= 0} {
        set x [expr {$x + $width + ([lindex $gap_after [expr {$index + 1}]] eq "back" ? $back_gap : $channel)}]
      }
    }
  }


  # CHANNEL BLOCKAGES
  # The space between neighbours in a row carries the macro pins' wires and takes
  # no cells, to the height of the shorter neighbour.
  foreach pipe {0 1} {
    foreach left [lrange $row_order 0 end-1] right [lrange $row_order 1 end] {
      lassign $macro_box($pipe,$left) llx1 lly1 urx1 ury1
      lassign $macro_box($pipe,$right) llx2 lly2 urx2 ury2
      if {$pipe == 0} {
        set bottom [expr {max($lly1, $lly2)}]
        set top $core_ury
      } else {
        set bottom $core_lly
        set top [expr {min($ury1, $ury2)}]
      }
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $urx1] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $llx2] [ord::microns_to_dbu $top]]
    }
  }
} else {
  # ONE PIPE
  # The six Q, K and V macros make the north row as in the two-pipe layout, and
  # the three pair channels share the rest of the width. The bias macro is too
  # wide for that row, so it stands on the south edge west of the middle spine
  # column, in R0 with its pins facing a channel of its own, and the bus pins
  # and the spine columns keep the full height below the row. That channel is
  # as wide as the row cut of the taps beside a macro, since a wider blockage
  # would cover the end caps of the cut rows.
  set row_order {q_lo q_hi k_lo k_hi v_lo v_hi}
  set row_width 0.0
  foreach slot $row_order {
    set master [$slot_inst(0,$slot) getMaster]
    set row_width [expr {$row_width + [ord::dbu_to_microns [$master getWidth]]}]
  }
  set channel [expr {($core_urx - $core_llx - $row_width - 2 * $back_gap) / 3.0}]
  set channel [expr {floor($channel / $site_width) * $site_width}]
  puts [format "MACROS row %.2f um, channel %.3f um" $row_width $channel]
  if {$channel < 6.0} {
    error "core too narrow for the macro row"
  }
  set gap_after {q_lo channel q_hi back k_lo channel k_hi back v_lo channel}
  array set orient $orient_north
  set orient(bias) R0

  set x $core_llx
  foreach slot $row_order {
    set inst $slot_inst(0,$slot)
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set y [expr {$core_ury - $height}]
    $inst setOrient $orient($slot)
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    set y [expr {$y + [pin_track_shift $inst -1]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    set macro_box(0,$slot) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    puts [format "MACRO %-44s %-5s %-4s at %8.3f %8.3f" [$inst getName] $slot $orient($slot) $x $y]
    set index [lsearch $gap_after $slot]
    if {$index >= 0} {
      set x [expr {$x + $width + ([lindex $gap_after [expr {$index + 1}]] eq "back" ? $back_gap : $channel)}]
    }
  }

  set inst $slot_inst(0,bias)
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {($core_llx + $core_urx - $spine_column_width) / 2 - $back_gap - $width}]
  set x [expr {$core_llx + floor(($x - $core_llx) / $site_width) * $site_width}]
  set y $core_lly
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set y [expr {$y + [pin_track_shift $inst 1]}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set macro_box(0,bias) [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  puts [format "MACRO %-44s %-5s %-4s at %8.3f %8.3f" [$inst getName] bias R0 $x $y]

  # CHANNEL BLOCKAGES
  foreach left [lrange $row_order 0 end-1] right [lrange $row_order 1 end] {
    lassign $macro_box(0,$left) llx1 lly1 urx1 ury1
    lassign $macro_box(0,$right) llx2 lly2 urx2 ury2
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $urx1] [ord::microns_to_dbu [expr {max($lly1, $lly2)}]] \
      [ord::microns_to_dbu $llx2] [ord::microns_to_dbu $core_ury]]
  }
  lassign $macro_box(0,bias) llx lly urx ury
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$llx - $channel / 2 - 0.27}]] [ord::microns_to_dbu $core_lly] \
    [ord::microns_to_dbu $llx] [ord::microns_to_dbu $ury]]
}

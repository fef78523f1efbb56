# SPARE CELLS
# Groups of unused cells for metal-only changes. A clk group stands at each
# point of a grid over the logic band, and six ctl_clk groups stand among the
# control registers. They are placed after global placement, on sites that no
# fixed cell, blockage or bus spine column takes, and fixed there, so the
# legalizer moves the placed logic around them. Gate inputs and flip-flop data
# pins are tied low by the group's own tie cell, and outputs stay open. The
# flip-flops hang on their clock net and join the scan chains, so that a change
# touches neither the tree nor the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_prefix spare_
source [file join [file dirname [info script]] spare_plan.tcl]
set ties_per_group 3
set grid_pitch_x 24.0
set grid_pitch_y 21.6
set control_flops_per_group 2

# FREE SITES
# Each row keeps a list of taken spans in sites. Fixed cells, hard blockages
# and the spine regions are taken from the start; spares are added as placed.
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  lappend rows [list $row [lindex $origin 1]]
}
set rows [lsort -integer -index 1 $rows]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set first_row_y [lindex $rows 0 1]

# Rows cut by a macro leave several rows at one height, so the search goes by
# levels, each with the rows at its height.
set levels {}
foreach entry $rows {
  lassign $entry row y
  if {[llength $levels] > 0 && [lindex $levels end 0] == $y} {
    lset levels end 1 [concat [lindex $levels end 1] [list $row]]
  } else {
    lappend levels [list $y [list $row]]
  }
}

proc take_box {xmin ymin xmax ymax} {
  global rows taken row_height
  foreach entry $rows {
    lassign $entry row y
    if {$y + $row_height <= $ymin || $y >= $ymax} {
      continue
    }
    lappend taken($row) [list $xmin $xmax]
  }
}

array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc span_free {row xmin xmax} {
  global taken
  set origin_x [lindex [$row getOrigin] 0]
  set row_end [expr {$origin_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
  if {$xmin < $origin_x || $xmax > $row_end} {
    return 0
  }
  if {[info exists taken($row)]} {
    foreach span $taken($row) {
      if {$xmin < [lindex $span 1] && $xmax > [lindex $span 0]} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free span of a cell's width to a point, searched outward row by
# row and site by site within the search window. A point can lie over a macro
# after global placement, so the rows are searched as far as they go.
proc find_site {x y width} {
  global levels row_height site_width first_row_y
  set centre_row [expr {int(($y - $first_row_y) / $row_height)}]
  set best {}
  set best_distance 0
  set window [ord::microns_to_dbu 12.0]
  for {set offset 0} {$offset <= [llength $levels]} {incr offset} {
    foreach index [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]] {
      if {$index < 0 || $index >= [llength $levels]} {
        continue
      }
      lassign [lindex $levels $index] row_y level_rows
      set row_distance [expr {abs($row_y + $row_height / 2 - $y)}]
      if {$best ne "" && $row_distance >= $best_distance} {
        continue
      }
      foreach row $level_rows {
        set origin_x [lindex [$row getOrigin] 0]
        set start [expr {$origin_x + (($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
        for {set step 0} {$step * $site_width <= $window} {incr step} {
          foreach candidate [list [expr {$start - $step * $site_width}] [expr {$start + $step * $site_width}]] {
            if {[span_free $row $candidate [expr {$candidate + $width}]]} {
              set distance [expr {$row_distance + abs($candidate + $width / 2 - $x)}]
              if {$best eq "" || $distance < $best_distance} {
                set best [list $row $candidate]
                set best_distance $distance
              }
              break
            }
          }
          if {$best ne "" && $step * $site_width >= $best_distance} {
            break
          }
        }
      }
    }
    if {$best ne "" && $offset * $row_height > $best_distance} {
      break
    }
  }
  return $best
}

proc place_spare {name master_name x y} {
  global block db taken
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set site [find_site $x $y [$master getWidth]]
  if {$site eq ""} {
    error "no free site for $name near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  lassign $site row left
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [lindex [$row getOrigin] 1]
  $inst setPlacementStatus FIRM
  lappend taken($row) [list $left [expr {$left + [$master getWidth]}]]
  return $inst
}

# GROUPS
# The inputs of a group are shared out over its three TIELO cells, about ten
# each. The flip-flop's scan enable joins scan_en and its scan input is left to
# the chain stitch. A control group has a second flip-flop and a second AO22.
set groups {}
set scan_enable [$block findNet scan_en]

proc add_group {name x y clock_net gates flops} {
  global block spare_flop spare_tie spare_prefix scan_enable groups ties_per_group
  set cells {}
  set tie_nets {}
  for {set tie_index 0} {$tie_index < $ties_per_group} {incr tie_index} {
    set tie [place_spare ${spare_prefix}${name}_tie$tie_index $spare_tie $x $y]
    set tie_net [odb::dbNet_create $block ${spare_prefix}${name}_low$tie_index]
    [$tie findITerm L] connect $tie_net
    lappend cells $tie
    lappend tie_nets $tie_net
  }
  set index 0
  foreach master $gates {
    set inst [place_spare ${spare_prefix}${name}_[incr index] $master $x $y]
    lappend cells $inst
  }
  for {set flop 0} {$flop < $flops} {incr flop} {
    set inst [place_spare ${spare_prefix}${name}_flop$flop $spare_flop $x $y]
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_enable
    lappend cells $inst
  }
  set tied 0
  foreach inst [lrange $cells $ties_per_group end] {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && $pin ni {SI}} {
        $iterm connect [lindex $tie_nets [expr {$tied % $ties_per_group}]]
        incr tied
      }
    }
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lappend groups [list $name $x $y [llength $cells]]
}

# LOGIC BAND
# The band lies between the north and south macro rows and reaches past the
# short bias macros on the east side. Grid points on macros and channel
# blockages are left out, and the distance check shows what that costs.
set core [$block getCoreArea]
set clk_net [$block findNet clk]
set control_net [$block findNet ctl_clk]
set pitch_x [ord::microns_to_dbu $grid_pitch_x]
set pitch_y [ord::microns_to_dbu $grid_pitch_y]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend macros [$blockage getBBox]
  }
}
proc under_macro {x y} {
  global macros
  set margin [ord::microns_to_dbu 3.0]
  foreach box $macros {
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

set column 0
for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
  set line 0
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    if {![under_macro $x $y]} {
      add_group g${column}_$line $x $y $clk_net $spare_gates 1
    }
    incr line
  }
  incr column
}

# CONTROL REGISTERS
# The ctl_clk registers stand in a few clusters after global placement (the
# AXI channel registers at the north edge of the band, the configuration
# registers in the middle). Six control groups with ctl_clk flip-flops go to
# the centres of six clusters. Each register joins the nearest centre, and
# each centre moves to the point that is nearest to the farthest register of
# its cluster, since the plan bounds that distance. The first centres are
# registers far apart, each the farthest from those taken before.
set control_points {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match *u_regs.* [$inst getName]]} {
    set box [$inst getBBox]
    lappend control_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $control_points] == 0} {
  error "no control register flip-flops found"
}
set control_groups 6
if {[info exists ::grade_control_groups]} {
  set control_groups $::grade_control_groups
}
set centres [list [lindex $control_points 0]]
while {[llength $centres] < $control_groups} {
  set farthest ""
  set farthest_distance -1
  foreach point $control_points {
    set nearest_distance -1
    foreach centre $centres {
      set distance [expr {abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $farthest_distance} {
      set farthest $point
      set farthest_distance $nearest_distance
    }
  }
  lappend centres $farthest
}
for {set round 0} {$round < 20} {incr round} {
  array unset members
  foreach point $control_points {
    set nearest 0
    set nearest_distance -1
    for {set k 0} {$k < $control_groups} {incr k} {
      set distance [expr {abs([lindex $point 0] - [lindex $centres $k 0]) + abs([lindex $point 1] - [lindex $centres $k 1])}]
      if {$nearest_distance < 0 || $distance < $nearest_distance} {
        set nearest $k
        set nearest_distance $distance
      }
    }
    lappend members($nearest) $point
  }
  set moved {}
  for {set k 0} {$k < $control_groups} {incr k} {
    if {![info exists members($k)]} {
      lappend moved [lindex $centres $k]
      continue
    }
    set sums {}
    set differences {}
    foreach point $members($k) {
      lappend sums [expr {[lindex $point 0] + [lindex $point 1]}]
      lappend differences [expr {[lindex $point 0] - [lindex $point 1]}]
    }
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
    lappend moved [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
  }
  set centres $moved
}
for {set k 0} {$k < $control_groups} {incr k} {
  lassign [lindex $centres $k] x y
  add_group control$k $x $y $control_net [concat $spare_gates $control_gates] $control_flops_per_group
  puts [format "SPARES control group %d at %.1f %.1f um for %d registers" $k \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength $members($k)]]
}
global_connect

set spare_count 0
foreach group $groups {
  incr spare_count [lindex $group 3]
}
puts "SPARES [llength $groups] groups, $spare_count cells"

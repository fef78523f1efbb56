source $::env(FLOW_DIR)/setup.tcl
load_stage 2_grid

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]

# REGIONS
# The west, middle and east registers of the bus spine keep to columns at the
# west edge, the centre and the east edge, level with the bus pins. The columns
# take other cells as well. Each pipe finds its own half by its macros, which
# holds all but about 3% of its registers there, so the pipes need no region.
# The columns reach from the macros at the west and east edges to the macros
# there at the other end, as the bus pins do.
set middle_y [expr {($core_lly + $core_ury) / 2}]
set band_bottom $core_lly
set band_top $core_ury
set column_width $spine_column_width
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set right [ord::dbu_to_microns [$box xMax]]
  if {$left >= $core_llx + $column_width && $right <= $core_urx - $column_width} {
    continue
  }
  set top [ord::dbu_to_microns [$box yMax]]
  set bottom [ord::dbu_to_microns [$box yMin]]
  if {$top < $middle_y} {
    set band_bottom [expr {max($band_bottom, $top)}]
  } else {
    set band_top [expr {min($band_top, $bottom)}]
  }
}
set centre_x [expr {($core_llx + $core_urx) / 2}]

proc add_region {name llx lly urx ury pattern} {
  global block
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ord::microns_to_dbu $llx] [ord::microns_to_dbu $lly] \
    [ord::microns_to_dbu $urx] [ord::microns_to_dbu $ury]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "REGION $name: $members cells"
}

add_region spine_west $core_llx $band_bottom [expr {$core_llx + $column_width}] $band_top \
  {^(u_attn\.)?u_spine\.(tok|res)_west_}
add_region spine_middle [expr {$centre_x - $column_width / 2}] $band_bottom \
  [expr {$centre_x + $column_width / 2}] $band_top {^(u_attn\.)?u_spine\.(tok|res)_middle_}
add_region spine_east [expr {$core_urx - $column_width}] $band_bottom $core_urx $band_top \
  {^(u_attn\.)?u_spine\.(tok|res)_east_}

# GLOBAL PLACEMENT
# Registers tied to the north ports can stand over pipe 0's macros after global
# placement, so the cells are legalized before the spare groups take their
# places from them.
global_placement -timing_driven -density 0.65
detailed_placement

# SPARE CELLS
source $::env(FLOW_DIR)/spares.tcl

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# REPAIR AND LEGALIZATION
buffer_ports

# PORT BUFFERS
# Setup repair takes port buffers out as plain repeaters, or rebuilds them as
# inverters, and every port must meet a buffer ahead of its logic, so they are
# kept as they are from their insertion on. Output buffers drive the port load
# and wire at SS, which the smallest buffer can't within the slew limit, so
# they become BUFx4 first.
set output_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      $inst swapMaster $output_buffer
    }
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
grade_swap place
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# The plan bounds the distance from any logic cell to a spare group at 30 um,
# and from any control register to a control group at 30 um.
source $::env(FLOW_DIR)/spare_check.tcl
check_spares $spare_count
check_spare_reach 35.0 30.0
file mkdir $build/reports
set handle [open $build/reports/3_place_spares.rpt w]
puts $handle $spare_count
close $handle

save_stage 3_place

# REPORTS
estimate_parasitics -placement
report_stage 3_place

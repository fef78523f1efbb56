# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 STRAP PLACE
# A via stack from M5 to M8 that is cut short by the end of an M5 strap gets
# fewer V6 than V7 cuts, and the outer V7 cuts then lose their M7 enclosure.
# The M5 straps end at the core edges, at the macro edges and at the macro
# halos, so the M8 straps are set where they clear all of these ends.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
# The halo is 1.0 um beside a macro and 0.3 um above and below it. With 1.0 um
# all round, the strap ends of this floorplan leave gaps of exactly one M8 width.
set side_halo 1.0
set end_halo 0.3
set strap_ends [list $core_bottom [ord::dbu_to_microns [$core yMax]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    lappend strap_ends $bottom $top [expr {$bottom - $end_halo}] [expr {$top + $end_halo}]
  }
}

# VDD and VSS straps alternate every m8_step, so one step holds every case.
set m8_width 0.544
set m8_step 2.7
set m8_offset 0.0
set best_clearance -1.0
for {set center 0.0} {$center < $m8_step} {set center [expr {$center + 0.018}]} {
  set clearance $m8_step
  foreach end $strap_ends {
    set rest [expr {fmod($end - $core_bottom - $center, $m8_step)}]
    if {$rest < 0} {
      set rest [expr {$rest + $m8_step}]
    }
    set distance [expr {min($rest, $m8_step - $rest) - $m8_width / 2}]
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set m8_offset $center
  }
}
puts [format "GRID M8 offset %.3f um, %.3f um clear of every M5 strap end" $m8_offset $best_clearance]
if {$best_clearance < 0.05} {
  error "no M8 strap place clears the M5 strap ends"
}

# CORE GRID
# Cell rails on M1 and M2 join vertical M5 straps, which climb to a mesh of
# narrow M8 and wide M9 straps. The M9 straps are the block's supply pins.
# M8 straps stay under 0.64 um wide, because the M6 landing pads of the via
# stacks take the height of the M8 strap and M6 has that maximum width. Short
# M8 spacing keeps the M5 runs between stacks short, and that keeps the drop low.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_step - $m8_width}] \
  -pitch [expr {2 * $m8_step}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cuts of the stacks above M5 and between M8 and M9 are spread to the deck's
# spacing, which pdngen's default arrays break.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRIDS
# Each SRAM brings its supply on horizontal M4 pins across its full width. Denser
# M5 straps over the macro pick them up and climb to the M8 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} \
  -halo [list $side_halo $end_halo $side_halo $end_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

# PLATFORM
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# The layout tool's own options and steps come from its hook.
source $::env(LAYOUT_HOOK)

# SPEED GRADE
if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
  source $::env(GRADE_FILE)
}
source $::env(FLOW_DIR)/vt_swap.tcl

# Liberty file names differ by group and release, so build them per corner.
# The clock tree has a threshold of its own (CLOCK_VT), whose cells serve the
# tree alone.
set library_vts [lsort -unique [concat $::env(VT_LIST) $::env(CLOCK_VT)]]

proc cell_libraries {corner} {
  global platform library_vts
  set files {}
  foreach vt $library_vts {
    set dir $platform/lib/NLDM
    lappend files $dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend files $platform/lib/NLDM/fakeram_256x128.lib
  lappend files $platform/lib/NLDM/fakeram7_64x256.lib
  return $files
}

# CORNERS
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach file [cell_libraries $tag] {
    read_liberty -corner $corner $file
  }
}

# Read the physical views only for a new design, since a database carries its own.
proc read_physical_views {} {
  global platform library_vts
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $library_vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
}

# Constraints, wire values and cell choice are set again in every stage.
proc read_constraints {{tree_built 0}} {
  global platform
  set ::clock_tree_built $tree_built
  # The scan enable stays free in the flow, so that it gets a buffer tree and
  # hold repair sees the shift paths.
  set ::test_controls_free 1
  foreach file $::env(SDC_FILES) {
    read_sdc $file
  }
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  # Functional mode holds scan_en at 0, and shift mode times it at 10 ns, so
  # its setup paths at the functional period are cut here in the flow alone.
  set_false_path -setup -from [get_ports scan_en]

  source $platform/setRC.tcl
  # Clock nets are routed on M5 and above, so estimate them with M5 and not with the platform's mean.
  set_wire_rc -clock -layer M5

  # Small and scan cells are kept out of repair. Hold buffers stay allowed.
  set barred {}
  foreach cell [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}] {
    if {![string match HB* [get_property $cell name]]} {
      lappend barred $cell
    }
  }
  if {[lsearch $::env(VT_LIST) $::env(CLOCK_VT)] < 0} {
    foreach cell [get_lib_cells */*_ASAP7_75t_$::env(CLOCK_VT)] {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

# Width in um of the bus spine's register columns at the west edge, the
# centre and the east edge.
set spine_column_width 8.0

# Hold is repaired with a margin, so that the step from estimated to extracted
# wires leaves the SRAM inputs and the west ports met.
set hold_margin 8

proc load_stage {name {tree_built 0}} {
  global build
  read_db $build/$name.odb
  read_constraints $tree_built
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Setup at the slow corner and hold at the fast one, as the repairs aim.
proc report_stage {name} {
  global build
  file mkdir $build/reports
  set report $build/reports/$name.rpt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_design_area >> $report
  report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
  puts [exec head -8 $report]
}

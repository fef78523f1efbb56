# SETTINGS
set top $::env(SYN_TOP)
set out $::env(SYN_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYN_THREADS)
file mkdir $out

# LIBRARIES
# Slow corner only. The first Vt named gives the flip-flops, and the others may serve logic cells.
set vts $::env(VT_LIST)
foreach vt $vts {
    set lib $platform/lib/NLDM
    read_liberty $lib/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# CELLS
# The narrow xp cells are barred as in the platform, to ease pin access. Flops are limited to DFFHQN of the
# first Vt, which have an SDFH scan twin for the swap after the floorplan, and no clock gate is inferred.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL* DFFASRHQN* DFFHQx4*}
foreach vt [lrange $vts 1 end] {
    lappend barred DFFHQN*_ASAP7_75t_$vt
}
set_dont_use $barred

# DESIGN
read_rtl -top $top {*}$::env(SYN_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n ctl_rst_n}

# The constraints source the sign-off helper and a speed grade's settings, each read from its own folder. The
# grade's file is read once alone to open its folder.
set helper [expr {[info exists ::env(SIGNOFF_SDC_HELPER)] ? $::env(SIGNOFF_SDC_HELPER) : "/opt/signoff/sdc.tcl"}]
set grade_file [expr {[info exists ::env(GRADE_FILE)] ? $::env(GRADE_FILE) : ""}]
if {$grade_file ne ""} {
    read_sdc -read_dir [file dirname [file normalize $grade_file]] $grade_file
}
read_sdc -read_dir [file dirname $helper] $::env(SYN_SDC)

# A failing SDC line is only a warning, so the clock is checked against the grade.
set core_period [get_property [get_clocks clk] period]
if {$grade_file ne ""} {
    source $grade_file
    if {abs($core_period - $::grade_core_period) > 0.001} {
        error "clk has a period of $core_period ps, and the grade in $grade_file gives $::grade_core_period ps"
    }
}
puts "clk period $core_period ps"

# Port budgets count from the mean clock arrival at the registers, so the estimate puts no tree depth on them.
# Register paths get 5% beyond the sign-off derate, as room for what placement and routing lose.
set_layout_estimate -figures {latency 0 derate 0.05}

# Clock gates are instantiated, and some are always open in a mode, so they are kept as placed.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
puts "clock gates kept as placed: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
synthesize -effort $::env(SYN_EFFORT) -stages $out/stages

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_endpoints.txt
report_checks -path_count 3 > $out/synth_paths.txt
report_check_types -violators > $out/synth_electrical.txt

set counts [dict create cells 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0]
set vt_counts [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        continue
    }
    if {[get_property $cell is_buffer]} { dict incr counts buffers }
    if {[get_property $cell is_inverter]} { dict incr counts inverters }
    if {[string match TIE* $master]} { dict incr counts ties }
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    dict incr vt_counts [lindex [split $master _] end]
}
set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
set logic [expr {$standard - [dict get $counts buffers] - [dict get $counts inverters] - [dict get $counts ties]}]
set summary [open $out/synth_counts.txt w]
dict for {name value} $counts {
    puts $summary [format "%-22s %8d" $name $value]
}
puts $summary [format "%-22s %8d" standard_cells $standard]
puts $summary [format "%-22s %8d" logic_without_buffers $logic]
dict for {suffix value} $vt_counts {
    puts $summary [format "%-22s %8d %6.2f%%" vt_$suffix $value [expr {100.0 * $value / $standard}]]
}
close $summary
report_design_area > $out/synth_area.txt

write_netlist $out/synth.v

# BUS PINS
# Token and result bits alternate along the middle of the west and east edges,
# tokens on M4 and results on M6. Every east pin is level with its west partner,
# so abutted instances join without a jog. The span stays clear of the macro rows.
set token_fields {valid head kind index data}
set result_fields {valid head index half data}

proc bus_bits {prefix fields} {
  set bits {}
  foreach field $fields {
    set ports [lsort -dictionary [get_ports ${prefix}_${field}*]]
    foreach port $ports {
      lappend bits [string range [get_property $port name] [string length $prefix] end]
    }
  }
  return $bits
}

set token_bits [bus_bits tok_in $token_fields]
set result_bits [bus_bits res_in $result_fields]
set slots {}
foreach token $token_bits result $result_bits {
  lappend slots [list tok $token M4]
  if {$result ne ""} {
    lappend slots [list res $result M6]
  }
}

# With one pipe no macro stands at the south ends of the west and east edges.
if {$pipes == 2} {
  set band_bottom [expr {[lindex $macro_box(1,q_lo) 3] + 4.0}]
} else {
  set band_bottom [expr {$core_lly + 4.0}]
}
set band_top [expr {[lindex $macro_box(0,q_lo) 1] - 4.0}]
set slot_pitch [expr {($band_top - $band_bottom) / [llength $slots]}]
puts [format "PINS %d bus slots, pitch %.3f um" [llength $slots] $slot_pitch]
if {$slot_pitch < 0.1} {
  error "bus pins do not fit between the macro rows"
}

# Track offsets and pitches of the platform's track file.
array set track_offset {M4 0.012 M5 0.012 M6 0.016}
array set track_pitch {M4 0.048 M5 0.048 M6 0.064}
array set pin_width {M4 0.024 M5 0.024 M6 0.032}
set pin_length 0.24

proc on_track {layer value} {
  global track_offset track_pitch
  set steps [expr {round(($value - $track_offset($layer)) / $track_pitch($layer))}]
  return [expr {$track_offset($layer) + $steps * $track_pitch($layer)}]
}

set y $band_bottom
foreach slot $slots {
  lassign $slot bus bit layer
  set y_pin [on_track $layer $y]
  set size [list $pin_length $pin_width($layer)]
  place_pin -pin_name ${bus}_in$bit -layer $layer -pin_size $size \
    -location [list [expr {$pin_length / 2}] $y_pin]
  place_pin -pin_name ${bus}_out$bit -layer $layer -pin_size $size \
    -location [list [expr {$die_width - $pin_length / 2}] $y_pin]
  set y [expr {$y + $slot_pitch}]
}

# NORTH PINS
# Clocks and resets sit at the centre of the north edge, AXI4-Lite on both sides
# of them, and the scan inputs and outputs at the ends. Pins keep clear of the
# M5 straps of the core grid.
set north_pins {}
foreach pattern {scan_in* s_axi_aw* s_axi_w* s_axi_b* scan_en scan_mode rst_n clk ctl_clk ctl_rst_n \
    s_axi_ar* s_axi_r* irq scan_out*} {
  foreach port [lsort -dictionary [get_ports $pattern]] {
    set name [get_property $port name]
    if {[lsearch $north_pins $name] < 0} {
      lappend north_pins $name
    }
  }
}
set north_span [expr {0.8 * ($core_urx - $core_llx)}]
set north_pitch [expr {$north_span / [llength $north_pins]}]
set x [expr {($die_width - $north_span) / 2}]

# Offset and pitch of the core grid M5 straps, from the core edge.
set strap_offset 2.7
set strap_pitch 10.8
set strap_clearance 0.3
foreach name $north_pins {
  set x_pin [on_track M5 $x]
  set from_strap [expr {fmod($x_pin - $core_llx - $strap_offset, $strap_pitch)}]
  if {$from_strap < $strap_clearance} {
    set x_pin [on_track M5 [expr {$x_pin + $strap_clearance}]]
  } elseif {$from_strap > $strap_pitch - $strap_clearance} {
    set x_pin [on_track M5 [expr {$x_pin - $strap_clearance}]]
  }
  place_pin -pin_name $name -layer M5 -pin_size [list $pin_width(M5) $pin_length] \
    -location [list $x_pin [expr {$die_height - $pin_length / 2}]]
  set x [expr {$x + $north_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

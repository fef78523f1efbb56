source [file join [file dirname [info script]] ../../../constraints/func.sdc]

# One SRAM clock pin is made 120 ps late through its own leaf buffer, as a
# broken leaf would be. At FF insertion stays under its limit and only skew fails.
set sram_clock [lindex [get_pins *u_macro/clk] 0]
set leaf_output [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set leaf_input [get_pins -of_objects [get_property $leaf_output instance] -filter "direction == input"]
set_assigned_delay -cell -from $leaf_input -to $leaf_output 120

source [file join [file dirname [info script]] ../../../constraints/func.sdc]

# A clock-path slew limit below what the built tree gives, so every corner must fail.
set_max_transition -clock_path 40 [get_clocks clk]

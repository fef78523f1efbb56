source [file join [file dirname [info script]] ../../../constraints/func.sdc]

# A clock-path slew limit of 5 ps, which no buffered tree in this kit meets, so
# every corner must fail whatever tree the build has.
set_max_transition -clock_path 5 [get_clocks clk]

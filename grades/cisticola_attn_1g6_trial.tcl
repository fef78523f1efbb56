# SPARE PLAN TRIAL OF THE 1.6 GHZ GRADE
# The trial's layout is the 1.6 GHz grade's with the error stop patched in, so
# every setting is that grade's.
source [file join [file dirname [info script]] cisticola_attn_1g6.tcl]

# SPARE PLAN
# The cells of a clk group, the extra cells of a ctl_clk group, the flip-flop
# and the tie. A grade's settings can name other gates for both kinds of group.
if {[info exists ::env(GRADE_FILE)] && $::env(GRADE_FILE) ne ""} {
  source $::env(GRADE_FILE)
}
set spare_gates {
  NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L NOR2xp33_ASAP7_75t_L
  NAND3xp33_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L AOI22xp5_ASAP7_75t_L
  AO22x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L
  BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R TIEHIx1_ASAP7_75t_L
}
set control_gates {AO22x1_ASAP7_75t_L}
if {[info exists ::grade_spare_gates]} {
  set spare_gates $::grade_spare_gates
}
if {[info exists ::grade_control_gates]} {
  set control_gates $::grade_control_gates
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

set slvt_limit 28.0
set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# A DEF needs the kit's physical views, which a database carries itself.
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeram7_64x256.lef
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]

# CELLS BY THRESHOLD
# Every standard cell counts, buffers, inverters and the clock tree included.
# Fill, decap and tap cells carry no logic, and macros have no threshold.
set counted 0
set left_out 0
set macros 0
set unknown {}
array set cells {L 0 R 0 SL 0}
array set tree_cells {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    lappend unknown [$master getName]
    continue
  }
  incr counted
  incr cells($vt)
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells($vt)
      break
    }
  }
}

# TABLE
puts [format "threshold of %s: %d standard cells counted, %d fill, decap and tap cells and %d macros left out" \
  [file tail $::env(CHECK_DB)] $counted $left_out $macros]
puts [format "%-4s %8s %8s %12s" vt cells share "clock tree"]
foreach vt {L R SL} {
  set share [expr {$counted ? 100.0 * $cells($vt) / $counted : 0.0}]
  puts [format "%-4s %8d %7.1f%% %12d" $vt $cells($vt) $share $tree_cells($vt)]
}

if {[llength $unknown] > 0} {
  fail "[llength $unknown] cells of no known threshold, first: [lrange [lsort -unique $unknown] 0 4]"
}
if {$counted == 0} {
  fail "no standard cells"
} else {
  set share [expr {100.0 * $cells(SL) / $counted}]
  if {$share > $slvt_limit} {
    fail [format "SLVT share %.1f%% over %.0f%%" $share $slvt_limit]
  }
}

puts "check_vt: $failures failed"
exit [expr {$failures > 0}]

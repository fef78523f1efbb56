#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${NEGATIVE_DIR:?NEGATIVE_DIR must name the folder for the runs}
design=${DESIGN:?}
build=${BUILD:?}
views=${VIEWS:?}
pnr=${PNR:?PNR must name the layout tool command}
sta=${STA:?}
python=${PYTHON_EXE:-python3}
rtl_files=${RTL_FILES:?}
cases=tests/cases/checks
mkdir -p "$out"
missed=()
count=0

# A case passes when the check exits non-zero and its log holds every reason.
# Usage: expect NAME REASON... -- COMMAND...
expect() {
  local name=$1
  shift
  local reasons=()
  while [ "$1" != "--" ]; do
    reasons+=("$1")
    shift
  done
  shift
  local log=$out/$name.log
  "$@" < /dev/null > "$log" 2>&1
  local status=$?
  local absent=()
  for reason in "${reasons[@]}"; do
    grep -Eq -- "$reason" "$log" || absent+=("$reason")
  done
  count=$((count + 1))
  if [ $status -ne 0 ] && [ ${#absent[@]} -eq 0 ]; then
    printf 'ok    %-22s %s\n' "$name" "$(grep -Em1 -- "${reasons[0]}" "$log" | cut -c1-150)"
  else
    printf 'FAIL  %-22s exit %d, reasons not found: %s (log %s)\n' "$name" $status "${absent[*]:-none}" "$log"
    missed+=("$name")
  fi
}

# A derived input that can't be made counts as a missed case.
derive() {
  local name=$1
  shift
  if ! "$@" > "$out/derive_$name.log" 2>&1; then
    printf 'FAIL  %-22s bad input not derived (log %s)\n' "$name" "$out/derive_$name.log"
    missed+=("$name")
  fi
}

# PINS ON THE DEF AND THE ABSTRACT
expect pins_def 'FAIL  north pins on the north edge .*scan_out\[3\]' -- \
  python3 scripts/check_pins.py $cases/misplaced_pins.def
expect abstract_misplaced 'FAIL  east pins level with their west partners' 'FAIL  east pins on the east edge' \
  'FAIL  signal pins on M1 to M7 only' 'FAIL  supply pins on M9' -- \
  python3 scripts/check_pins.py $cases/misplaced_pins.lef

derive abstract python3 $cases/derive.py abstract "$views/$design.lef" "$out/abstract"
expect abstract_moved_pin 'FAIL  east pins level with their west partners' 'check_pins: 1 failed' -- \
  python3 scripts/check_pins.py "$out/abstract/moved_pin.lef"
expect abstract_off_edge 'FAIL  east pins on the east edge' 'check_pins: 1 failed' -- \
  python3 scripts/check_pins.py "$out/abstract/off_edge.lef"
expect abstract_wrong_layer 'FAIL  east pins on the layer of their west partners' 'check_pins: 1 failed' -- \
  python3 scripts/check_pins.py "$out/abstract/wrong_layer.lef"
expect abstract_no_partner 'FAIL  every bus pin has its partner on the other edge \(1: res_in_valid\)' -- \
  python3 scripts/check_pins.py "$out/abstract/missing_partner.lef"

# CLOCK TREE
expect clock_tree_skew 'FAIL  clk skew [0-9.]+ ps from .* to .*u_macro/clk, over 60 ps' -- \
  env CHECK_DB="$build/6_final.odb" CHECK_SPEF="$build/6_final.spef" CHECK_CORNER=FF \
  CHECK_SDC=$cases/slow_sram_clock.sdc CHECK_DIR="$out/clock_tree" \
  $pnr -no_splash -no_init -threads 2 -exit scripts/check_clock_tree.tcl
expect clock_tree_slew 'FAIL  clk slew over the clock-path limit of 5.0 ps' -- \
  env CHECK_DB="$build/6_final.odb" CHECK_SPEF="$build/6_final.spef" CHECK_CORNER=FF \
  CHECK_SDC=$cases/clock_slew_limit.sdc CHECK_DIR="$out/clock_tree" \
  $pnr -no_splash -no_init -threads 2 -exit scripts/check_clock_tree.tcl

# THRESHOLD SHARE
expect vt_share 'FAIL  SLVT share 30.0% over 28%' -- \
  env CHECK_DB=$cases/slvt_heavy.def $pnr -no_splash -no_init -exit scripts/check_vt.tcl

# SCAN FLUSH
expect scan_flush 'chain  5: +3 flops, +[0-9]+ bits compared, +[1-9][0-9]* wrong' 'scan_flush: FAIL' -- \
  env SCAN_DIR="$out/scan_flush" $python scripts/scan_flush.py $cases/scan_enable_cut.v

# FLOORPLAN
derive floorplan env FAULT_SOURCE="$build/3_place.odb" FAULT_DB="$out/turned_macro.odb" \
  $pnr -no_splash -no_init -exit $cases/turn_macro.tcl
expect floorplan_orientation 'FAIL  \S+u_macro orientation R0 \(R180\)' -- \
  env CHECK_DB="$out/turned_macro.odb" $pnr -no_splash -no_init -exit scripts/check_floorplan.tcl
# The bias macro of pipe 0 turned, so that its pins face away from its channel
# (R180 for one pipe, MY for two).
derive floorplan_bias env FAULT_SOURCE="$build/3_place.odb" FAULT_DB="$out/turned_bias.odb" FAULT_MACRO=bias_table \
  $pnr -no_splash -no_init -exit $cases/turn_macro.tcl
expect floorplan_bias 'FAIL  \S+bias_table\S* orientation (R180 \(R0\)|MY \(MX\))' \
  'FAIL  \S+bias_table\S* channel carries a placement blockage' -- \
  env CHECK_DB="$out/turned_bias.odb" $pnr -no_splash -no_init -exit scripts/check_floorplan.tcl

# SPARE CELLS
derive spares env FAULT_SOURCE="$build/3_place.odb" FAULT_DB="$out/untied_spare.odb" \
  $pnr -no_splash -no_init -exit $cases/untie_spare.tcl
expect spares 'SPARE fault: spare_\S+/A is not tied' 'SPARE fault: spare_\S+ has master NAND2(x1|xp5)_ASAP7_75t_S?L' -- \
  env CHECK_DB="$out/untied_spare.odb" CHECK_SPARES="$(cat "$build/reports/3_place_spares.rpt")" \
  $pnr -no_splash -no_init -exit scripts/check_spares.tcl
expect spare_reach 'SPARES reach: logic cells [0-9.]+ um' 'spare reach over 10.0 um or 30.0 um' -- \
  env CHECK_DB="$build/3_place.odb" CHECK_SPARES="$(cat "$build/reports/3_place_spares.rpt")" CHECK_REACH="10.0 30.0" \
  $pnr -no_splash -no_init -exit scripts/check_spares.tcl

# LIBERTY AGAINST FULL TIMING
mkdir -p "$out/liberty"
derive liberty_layout env CHECK_CORNER=SS CHECK_SIDE=layout CHECK_TABLE="$out/liberty/layout_SS.txt" \
  CHECK_NETLIST="$views/$design.v" CHECK_SPEF="$views/${design}_SS.spef" \
  $sta -no_splash -threads 2 -exit scripts/check_liberty.tcl
derive liberty_table python3 $cases/derive.py liberty-table "$out/liberty/layout_SS.txt" "$out/liberty/shifted_SS.txt"
expect liberty_arc 'FAIL  \S+ setup_rise: layout [-0-9.]+, model [-0-9.]+, difference -(9|10)\.[0-9]+ ps' \
  'check_liberty SS: 1 arcs off' -- \
  env CHECK_CORNER=SS CHECK_SIDE=model CHECK_TABLE="$out/liberty/shifted_SS.txt" CHECK_LIBERTY="$views/${design}_SS.lib" \
  $sta -no_splash -threads 2 -exit scripts/check_liberty.tcl

# ARRAY OF INSTANCES
array=(env ARRAY_CORNER=SS ARRAY_LIBERTY="$views/${design}_SS.lib" ARRAY_ARRIVAL="$views/${design}_SS.arrival"
  ARRAY_DIE_DEF="$build/6_final.def")
expect array_pitch 'FAIL  instance pitch [0-9.]+ um equals the die width [0-9.]+ um of the abstract' \
  'array_check SS: [0-9]+ instances, 1 failed' -- \
  "${array[@]}" ARRAY_LEF="$out/abstract/wide_die.lef" ARRAY_DIR="$out/array_pitch" \
  $sta -no_splash -threads 2 -exit scripts/array_check.tcl
# The buffered top is derived from the one that a run on the views writes,
# whatever that run finds.
rm -f "$out/array_top/${design}_array.v"
"${array[@]}" ARRAY_LEF="$views/$design.lef" ARRAY_DIR="$out/array_top" \
  $sta -no_splash -threads 2 -exit scripts/array_check.tcl < /dev/null > "$out/array_top.log" 2>&1
derive array_buffer python3 $cases/derive.py array-top "$out/array_top/${design}_array.v" "$out/array_top/buffered.v"
expect array_buffer 'FAIL  [0-9]+ east bus pins joined directly to the west pin of the next instance, 1 not \(first: slice1/tok_out_valid\)' -- \
  "${array[@]}" ARRAY_LEF="$views/$design.lef" ARRAY_DIR="$out/array_buffer" ARRAY_TOP="$out/array_top/buffered.v" \
  $sta -no_splash -threads 2 -exit scripts/array_check.tcl
# Settings that give three instances, which cover three or six heads of eight.
{ cat "${GRADE_FILE:-/dev/null}"; echo "set ::grade_array_instances 3"; } > "$out/array_count.tcl"
expect array_count 'FAIL  [36] pipes in the row for the 8 heads' 'array_check SS: 3 instances, 1 failed' -- \
  "${array[@]}" GRADE_FILE="$out/array_count.tcl" ARRAY_LEF="$views/$design.lef" ARRAY_DIR="$out/array_count" \
  $sta -no_splash -threads 2 -exit scripts/array_check.tcl

# FLAT ARRAY
# Both cases stop before the parasitics are read, so they take a minute.
flat=(env FLAT_CORNER=SS FLAT_ARRIVAL="$views/${design}_SS.arrival")
expect flat_spef 'FAIL  input \S+/absent_SS\.spef is missing' 'flat_array SS: not timed' -- \
  "${flat[@]}" FLAT_NETLIST="$views/$design.v" FLAT_SPEF="$out/flat/absent_SS.spef" FLAT_DIR="$out/flat_spef" \
  $sta -no_splash -threads 2 -exit scripts/flat_array.tcl
derive flat_bus_bit python3 $cases/derive.py bus-bit "$views/$design.v" "$out/flat/bus_bit.v"
expect flat_bus_bit 'FAIL  [0-9]+ east bus pins joined directly to the west pin of the next instance, [0-9]+ bus pins not \(first: slice1/tok_in_data\[255\]' \
  'flat_array SS: [0-9]+ instances, 1 failed, not timed' -- \
  "${flat[@]}" FLAT_NETLIST="$out/flat/bus_bit.v" FLAT_SPEF="$views/${design}_SS.spef" FLAT_DIR="$out/flat_bus_bit" \
  $sta -no_splash -threads 2 -exit scripts/flat_array.tcl

# FOUR-STATE CHECK AFTER RESET
derive xcheck python3 $cases/derive.py egress-reset rtl/egress_slot.sv "$out/xcheck_rtl/egress_slot.sv"
expect xcheck 'XCHECK FAIL [0-9]+: tok_out_valid [01] res_out_valid x' 'xcheck: FAIL' -- \
  env XCHECK_DIR="$out/xcheck" RTL_FILES="${rtl_files//rtl\/egress_slot.sv/$out/xcheck_rtl/egress_slot.sv}" \
  FOUR_STATE_SIM="${FOUR_STATE_SIM:?}" bash tests/xcheck.sh

# CI GATE
expect ci_gate 'FAIL  unrouted_nets 3 \(no pending row flow_unrouted' -- \
  python3 scripts/ci_gate.py $cases/unrouted_gate.txt /dev/null

# NAMES UNDER ANOTHER TOP
# The final netlist with its hierarchy moved under u_block, beside the final
# layout, so that the path table and the power report find no units by name.
derive hierarchy python3 $cases/derive.py hierarchy "$build/6_final.v" "$out/hierarchy/6_final.v"
ln -sf "$(cd "$build" && pwd)/6_final.def" "$(cd "$build" && pwd)/6_final.spef" "$out/hierarchy/"
expect path_table 'FAIL  no path in the groups: bus spine, slave, pipe control' -- \
  env PATH_NETLIST="$out/hierarchy/6_final.v" PATH_SPEF= PATH_TABLE="$out/path_table.txt" \
  $sta -no_splash -threads 2 -exit scripts/path_table.tcl

# GATE-LEVEL STOP BENCH
# Bit 0 of ERROR_STOP stuck at 0 in a copy of the final netlist. The bench
# build alone takes about six minutes at 4 threads.
derive gate_stop python3 $cases/derive.py stop-stuck "$build/6_final.v" "$out/gate_stop/6_final.v" ${ECO_MAP:-}
expect gate_stop '\+test=regs +BENCH FAIL .*register 080 reads 0000000[02], expected 0000000[13]' 'gate_bench: FAIL' -- \
  python3 scripts/gate_bench.py "$out/gate_stop/6_final.v" --config "${STOP_CONFIG:?}" --work "$out/gate_stop"

# POWER REPORT
expect power_saif 'FAIL  activity file .*truncated.saif not read' 'power_report: FAIL' -- \
  env POWER_DIR="$out/power_report" python3 scripts/power_report.py "$build" 6_final --saif $cases/power_report/truncated.saif
expect power_units 'FAIL  no pipe in the instance names of .*hierarchy/6_final.v' 'power_report: FAIL' -- \
  env POWER_DIR="$out/power_units" python3 scripts/power_report.py "$out/hierarchy" 6_final --default-activity

# RELEASE RECORD
mkdir -p "$out/release"
cp "$views/$design.lef" "$out/release/"
expect release_missing "FAIL  view $design.v is missing" -- \
  python3 scripts/release_record.py --output "$out/release/table.rst" "$out/release" "$design.lef" "$design.v"
# Figures from a layout whose report of the routed ECO stops before its hold paths.
figures=$cases/release_figures
expect release_figures 'FAIL  stage 5_2_eco: no min path in \S+5_2_eco.rpt' 'release_record: 1 figures missing' -- \
  python3 scripts/release_record.py --output "$out/release/figures_views.rst" --figures "$out/release/figures.rst" \
  --build $figures/layout --reference-power $figures/reference/units.tsv --design fixture $figures/views fixture.lef

# PINS AGAINST RELEASE 1.3
# The bad abstracts are compared with a table of the abstract that they are
# made from, so that each one fails for its own fault alone.
derive pins python3 tests/cases/pins/derive.py "$views/$design.lef" "$out/pins"
derive pins_table python3 scripts/compare_pins.py table "$views/$design.lef" "$out/pins/table.tsv"
pins=(python3 scripts/compare_pins.py compare "$out/pins/table.tsv")
# The moved pin passes its neighbour on the west edge only where that one
# stands less than 0.212 um above it, as in the two-pipe abstract, so the order
# may differ as well.
expect pins_moved 'DIFF  tok_in_valid: shape moved by \(\+0, \+0\.212\) um' 'PINS DIFFER: [12] differences' -- \
  "${pins[@]}" "$out/pins/moved_pin.lef"
expect pins_layer 'DIFF  res_in_valid: layer M6 -> M4' 'PINS DIFFER: 1 differences' -- "${pins[@]}" "$out/pins/other_layer.lef"
expect pins_swapped 'DIFF  res_out_half: PIN entry' 'DIFF  res_in_half: PIN entry' 'PINS DIFFER: 2 differences' -- \
  "${pins[@]}" "$out/pins/swapped_pins.lef"
expect pins_removed 'DIFF  res_out_valid: missing' 'PINS DIFFER: 1 differences' -- "${pins[@]}" "$out/pins/removed_pin.lef"
expect pins_size 'DIFF  macro: SIZE [0-9.]+ [0-9.]+ -> ' 'PINS DIFFER' -- "${pins[@]}" "$out/pins/wide_die.lef"
expect pins_statement 'PINS NOT COMPARED: .* unknown statement ANTENNAGATEAREA in PIN tok_in_head\[0\]' -- \
  "${pins[@]}" "$out/pins/unknown_statement.lef"
expect pins_none 'PINS NOT COMPARED: .* has no pins' -- "${pins[@]}" "$out/pins/no_pins.lef"
expect pins_truncated 'PINS NOT COMPARED: .* file ends inside OBS' -- "${pins[@]}" "$out/pins/truncated.lef"
expect pins_truncated_pin 'PINS NOT COMPARED: .* file ends inside PORT of PIN' -- "${pins[@]}" "$out/pins/truncated_pin.lef"
expect pins_unreadable 'PINS NOT COMPARED: .* No such file' -- "${pins[@]}" "$out/pins/absent.lef"

echo "check_negatives: $count cases, ${#missed[@]} did not fail as expected${missed[*]:+: ${missed[*]}}"
[ ${#missed[@]} -eq 0 ]

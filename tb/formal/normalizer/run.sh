#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${FORMAL_WORK:-$root/build/formal/normalizer}
export NORMALIZER_MUTANTS=$build/mutants

# MUTANT COPIES
for mutant in normalize_one normalize_zero select_active divisor_rounds; do
  python3 "$here/mutate.py" "$mutant" "$root/rtl/normalizer.sv" "$NORMALIZER_MUTANTS/$mutant.sv" || exit 1
done

# TASKS
# A proof must end in PASS, and a control in FAIL with a counterexample.
tasks=(
  normalize_one:PASS
  select_active_rule:PASS
  divisor_rounds_rule:PASS
  accum_rule:PASS
  pipe_spacing:PASS
  normalize_zero_free:FAIL
  normalize_zero_rule:FAIL
  select_active_free:FAIL
  select_active_unspaced:FAIL
  divisor_rounds_free:FAIL
  accum_free:FAIL
  pipe_key_free:FAIL
)

cd "$here"
failures=0
printf '%-22s %-8s %-8s %s\n' task expected status seconds

for entry in "${tasks[@]}"; do
  task=${entry%%:*}
  expected=${entry##*:}
  workdir=$build/normalizer_$task
  rm -rf "$workdir"
  start=$(date +%s)
  sby -f -d "$workdir" normalizer.sby "$task" > "$build/$task.log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  status=$(awk 'NR == 1 { print $1 }' "$workdir/status" 2>/dev/null)
  status=${status:-NONE}
  verdict=ok
  if [ "$status" != "$expected" ]; then
    verdict=wrong
  elif [ "$expected" = PASS ] && [ $code -ne 0 ]; then
    verdict=wrong
  elif [ "$expected" = FAIL ] && { [ $code -ne 2 ] || ! ls "$workdir"/engine_*/trace*.vcd > /dev/null 2>&1; }; then
    verdict=wrong
  fi

  printf '%-22s %-8s %-8s %s\n' "$task" "$expected" "$status" "$seconds"
  if [ $verdict != ok ]; then
    echo "  unexpected result (sby exit $code), log in $build/$task.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "normalizer formal: FAIL ($failures tasks)"
  exit 1
fi
echo "normalizer formal: PASS"

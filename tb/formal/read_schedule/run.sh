#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=${FORMAL_WORK:-$(cd "$here/../../.." && pwd)/build/formal/read_schedule}
sby=${SBY:-sby}
mkdir -p "$work"

# The proof must pass. The reach task shows that a Q word is taken after a
# read, and the control shows that the same stuck read on the K macro is seen.
failed=0
for entry in proof:PASS reach:FAIL control:FAIL; do
  task=${entry%%:*}
  expected=${entry#*:}

  start=$(date +%s)
  (cd "$here" && "$sby" -f -d "$work/$task" read_schedule.sby "$task") > "$work/$task.log" 2>&1
  seconds=$(( $(date +%s) - start ))

  # Only the closing line of the task log counts, so an error, a time-out or
  # an unknown result never matches.
  result=$(tail -n 1 "$work/$task/logfile.txt" 2>/dev/null | sed -n 's/.* DONE (\([A-Z]*\), rc=[0-9]*)$/\1/p')
  result=${result:-NONE}

  verdict=ok
  if [ "$result" != "$expected" ]; then
    verdict=wrong
    failed=1
  fi
  printf '%-8s expected %-4s got %-9s %4d s  %s\n' "$task" "$expected" "$result" "$seconds" "$verdict"
done

exit $failed

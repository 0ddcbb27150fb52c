#!/bin/bash
# Test of scripts/mem_slot.sh, run by `make mem-slot-test` and by CI. Three jobs of 4 s each start 1 s
# apart under two slots: the third must start only once one of the first two has ended, and each job's
# exit status must come back. Then the same three jobs under three slots, where the third starts at
# once, must fail the concurrency test: that shows the test can fail. Wrong calls must exit 2.
set -u
slot=$(cd "$(dirname "$0")" && pwd)/mem_slot.sh
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
fail=0

# Runs three jobs under MEM_SLOTS=$1; prints each job's start and end second and exit status
three_jobs() {
  local slots=$1 dir=$work/run$1 j
  mkdir -p "$dir"
  local t0; t0=$(date +%s)
  for j in 1 2 3; do
    ( MEM_SLOTS=$slots MEM_SLOT_DIR=$dir MEM_SLOT_POLL=1 "$slot" \
        bash -c "echo start $j \$((\$(date +%s) - $t0)) >> $dir/times; sleep 4; echo end $j \$((\$(date +%s) - $t0)) >> $dir/times; exit 1$j" 2>/dev/null
      echo "status $j $?" >> "$dir/times" ) &
    sleep 1
  done
  wait
  cat "$dir/times"
}

# The concurrency test: job 3 starts no earlier than the first end among jobs 1 and 2
serialised() {
  awk '$1 == "start" && $2 == 3 { s3 = $3 } $1 == "end" && ($2 == 1 || $2 == 2) { if (e == "" || $3 < e) e = $3 }
       END { if (s3 == "" || e == "") exit 2; exit !(s3 >= e) }'
}

out=$(three_jobs 2)
if echo "$out" | serialised; then echo "mem_slot: two slots, the third job waited: PASS"
else echo "mem_slot: two slots, the third job did not wait: FAIL"; echo "$out"; fail=1; fi
for j in 1 2 3; do
  if echo "$out" | grep -q "^status $j 1$j\$"; then :; else echo "mem_slot: job $j's exit status lost: FAIL"; fail=1; fi
done

out=$(three_jobs 3)
if echo "$out" | serialised; then echo "mem_slot: three slots read as serialised, the test cannot fail: FAIL"; fail=1
else echo "mem_slot: three slots, the third job did not wait, and the test saw it: PASS"; fi

for call in "" "MEM_SLOTS=0" "MEM_SLOTS=x"; do
  env $call MEM_SLOT_DIR="$work/calls" "$slot" ${call:+true} >/dev/null 2>&1; status=$?
  [ -n "$call" ] || { "$slot" >/dev/null 2>&1; status=$?; }
  if [ "$status" -eq 2 ]; then echo "mem_slot: wrong call '${call:-no command}' exits 2: PASS"
  else echo "mem_slot: wrong call '${call:-no command}' exited $status: FAIL"; fail=1; fi
done

if [ "$fail" -eq 0 ]; then echo "MEM SLOT TEST PASS"; else echo "MEM SLOT TEST FAIL"; fi
exit "$fail"

#!/bin/bash
# Usage: scripts/mem_slot.sh COMMAND [ARG...]
#
# Runs COMMAND while holding one of MEM_SLOTS memory slots (default 2), the lock files
# build/.mem_slot.0 to build/.mem_slot.N-1. A slot is a non-blocking flock on its file, taken on file
# descriptor 9, which COMMAND and its children inherit, so the slot stays held until they have all
# ended. Where every slot is held, it waits and tries again every MEM_SLOT_POLL seconds (default 15).
#
# Why: a detailed route of the block takes 14 to 16 GB and one sign-off run 10 to 20 GB, and two
# sign-off runs beside one detailed route took 46.9 GB of this 47 GB machine, so the kernel killed
# the route (the make's run at commit 3ca7601, record runs/eco1.rst). At most two such jobs at a time
# stay under 37 GB. The make's detailed routes, ECO rounds and full sign-off runs take a slot; other
# stages do not.
#
# A slot must be the innermost lock a job takes (take build/.eco.lock or build/.signoff.lock first and
# call this script under it): a job then never waits for another lock while it holds a slot, so the
# locks cannot deadlock.
#
# Exit status: that of COMMAND; 2 for a wrong call or a lock file that cannot be opened.
set -u
if [ $# -eq 0 ]; then
  echo "mem_slot: no command" >&2
  exit 2
fi
slots=${MEM_SLOTS:-2}
case $slots in
  ''|*[!0-9]*|0) echo "mem_slot: MEM_SLOTS must be a positive number, not '$slots'" >&2; exit 2 ;;
esac
dir=${MEM_SLOT_DIR:-build}
poll=${MEM_SLOT_POLL:-15}
mkdir -p "$dir" || exit 2
waited=0
while :; do
  i=0
  while [ "$i" -lt "$slots" ]; do
    exec 9>>"$dir/.mem_slot.$i" || { echo "mem_slot: cannot open $dir/.mem_slot.$i" >&2; exit 2; }
    if flock -n 9; then
      [ "$waited" -eq 0 ] || echo "mem_slot: slot $i taken after ${waited} s: $1" >&2
      exec "$@"
    fi
    exec 9>&-
    i=$((i + 1))
  done
  [ "$waited" -gt 0 ] || echo "mem_slot: all $slots slots held, waiting: $1" >&2
  sleep "$poll"
  waited=$((waited + poll))
done

#!/bin/bash
# usage: [FREEZE_COPY=DIR] scripts/freeze_check.sh [RTL_DIR]
set -u
cd "$(dirname "$0")/.."
# A patched copy brings its own design file and bench
copy="${FREEZE_COPY:-.}"
out=build/freeze
[ "$copy" = . ] || out="build/freeze_$(basename "$copy")"
threads="${THREADS:-3}"
mkdir -p "$out"
rm -f "$out"/run*.log

rtl_dir="${1:-rtl}"

# RTL list, bench runs and clock period from design.json
if ! python3 -c '
import json, os, sys
design = json.load(open(sys.argv[3]))
with open(sys.argv[2] + "/files.txt", "w") as files:
    for path in design["files"]:
        files.write(os.path.join(sys.argv[1], os.path.basename(path)) + "\n")
with open(sys.argv[2] + "/runs.txt", "w") as runs:
    for plusargs in design["bench"]["plusargs"]:
        runs.write(plusargs + "\n")
with open(sys.argv[2] + "/period.txt", "w") as period:
    period.write("%g\n" % design["clocks"][0]["period_ns"])
' "$rtl_dir" "$out" "$copy/design.json"; then
    echo "FREEZE CHECK FAIL: design.json unreadable"
    exit 1
fi

if ! command -v verilator >/dev/null; then
    echo "FREEZE CHECK FAIL: Verilator not installed"
    exit 1
fi

# Build the bench with its freeze check, on the project's own SRAM and clock gate models
rm -rf "$out/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFREEZE_CHECK \
        --top-module tarija_gpm_tb -j "$threads" --Mdir "$out/obj" -o bench \
        "$copy/tb/tarija_gpm_tb.sv" tb/models/*.v $(cat "$out/files.txt") >"$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FREEZE CHECK FAIL: build"
    exit 1
fi

# Every run must pass and check at least one cycle of a hold
period=$(cat "$out/period.txt")
failed=0
number=0
while read -r plusargs; do
    number=$((number + 1))
    log="$out/run$number.log"
    timeout 120 "$out/obj/bench" $plusargs +period_ns="$period" >"$log" 2>&1
    status=$?
    freeze=$(grep -m 1 '^freeze: [0-9]' "$log")
    if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log" || [ -z "$freeze" ]; then
        failed=$((failed + 1))
        echo "$plusargs: FAIL"
        grep -m 5 'BENCH FAIL' "$log"
    else
        echo "$plusargs: ${freeze#freeze: }"
    fi
done <"$out/runs.txt"

if [ "$number" -eq 0 ] || [ "$failed" -ne 0 ]; then
    echo "FREEZE CHECK FAIL: $failed of $number runs"
    exit 1
fi
echo "FREEZE CHECK PASS: $number runs"

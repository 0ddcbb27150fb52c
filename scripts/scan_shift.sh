#!/bin/bash
# usage: CHECK_DB=DATABASE scripts/scan_shift.sh [--selftest]
set -u
cd "$(dirname "$0")/.."
threads="${CHECK_THREADS:-4}"
selftest=0
out=${CHECK_DIR:-build/checks/${DESIGN:-tarija_gpm}}/scan_shift
if [ "${1:-}" = "--selftest" ]; then
    selftest=1
    out=${CHECK_DIR:-build/checks/${DESIGN:-tarija_gpm}}/scan_shift_selftest
fi

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not installed"
done
[ -n "${CHECK_DB:-}" ] && [ -f "$CHECK_DB" ] || fail "no database to check (CHECK_DB)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit="$FLOW_HOME/platforms/asap7/verilog/stdcell"
rm -rf "$out"
mkdir -p "$out"

# NETLIST AND CHAINS
CHECK_DB="$CHECK_DB" SCAN_SHIFT_DIR="$out" \
    openroad -no_init -threads "$threads" -exit scripts/scan_shift.tcl >"$out/trace.log" 2>&1
status=$?
grep '^scan:\|^SCAN SHIFT' "$out/trace.log"
[ "$status" -eq 0 ] || fail "chain trace stopped, see $out/trace.log"
[ -s "$out/netlist.v" ] || fail "no netlist written"
[ "$(grep -c . "$out/chains.txt")" -eq 9 ] || fail "the chain table does not hold nine chains"
if grep -Evq '^chain [0-8] (clk|ring_clk) [0-9]+ [01] [^ ]+$' "$out/chains.txt"; then
    fail "unreadable line in $out/chains.txt"
fi

# CELL MODELS
# Run-time copies of the kit's RVT models, renamed to the flavours that the netlist uses
flavours=$(python3 scripts/scan_shift.py flavours "$out/netlist.v") || { echo "$flavours"; exit 1; }
models=$(python3 scripts/scan_shift.py models "$kit" "$out/models" $flavours) || { echo "$models"; exit 1; }

netlist="$out/netlist.v"
if [ "$selftest" -eq 1 ]; then
    read -r _ _ _ _ _ cut_flop < <(grep '^chain 3 ' "$out/chains.txt")
    python3 scripts/scan_shift.py cut "$netlist" "$cut_flop" "$out/netlist_cut.v" || exit 1
    netlist="$out/netlist_cut.v"
fi

# SIMULATION
if ! iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb tb/scan_shift_tb.v "$netlist" \
        tb/models/fakeram_256x64.v $models >"$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -20
    fail "compile"
fi
plusargs=$(awk '{ printf "+length%d=%d +inverted%d=%d ", $2, $4, $2, $5 }' "$out/chains.txt")
timeout 3000 vvp -n "$out/sim.vvp" $plusargs >"$out/sim.log" 2>&1
status=$?
grep '^chain\|^SCAN SHIFT' "$out/sim.log"
if grep -Evq '^chain [0-8]: |^SCAN SHIFT (PASS|FAIL)|^tb/scan_shift_tb.v:[0-9]+: \$finish called' "$out/sim.log"; then
    grep -Ev '^chain [0-8]: |^SCAN SHIFT (PASS|FAIL)|^tb/scan_shift_tb.v:[0-9]+: \$finish called' "$out/sim.log" | head -5
    fail "unexpected lines in $out/sim.log"
fi
[ "$status" -eq 0 ] || fail "simulation stopped with status $status"
[ "$(grep -c '^chain [0-8]: ' "$out/sim.log")" -eq 9 ] || fail "the simulation reported fewer than nine chains"

if [ "$selftest" -eq 1 ]; then
    if grep -q '^SCAN SHIFT PASS' "$out/sim.log" || ! grep -q '^chain 3: FAIL' "$out/sim.log" \
            || [ "$(grep -c '^chain [0-8]: ok' "$out/sim.log")" -ne 8 ]; then
        echo "SCAN SHIFT SELFTEST FAIL: the cut in chain 3 was not caught alone"
        exit 1
    fi
    echo "SCAN SHIFT SELFTEST PASS: chain 3 cut at $cut_flop is caught"
    exit 0
fi
grep -q '^SCAN SHIFT PASS' "$out/sim.log" && ! grep -q 'FAIL' "$out/sim.log"

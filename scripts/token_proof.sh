#!/bin/bash
# usage: scripts/token_proof.sh [--selftest]
set -u
cd "$(dirname "$0")/.."
out="$PWD/build/formal"
mkdir -p "$out"

for tool in sby yosys yosys-abc timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "TOKEN PROOF FAIL: $tool not installed"
        exit 1
    fi
done

# Proves formal/token_proof.sby on the tree under $1, in the work folder $2, and prints sby's status
prove() {
    local tree="$1"
    local work="$2"
    rm -rf "$work"
    (cd "$tree/formal" && timeout 1200 sby -f -d "$work" token_proof.sby) >"$work.log" 2>&1
    local status=$?
    grep -E "summary: (engine|  failed)|DONE" "$work.log" | sed 's/^SBY [0-9:]* \[[^]]*\] //'
    if [ "$status" -eq 124 ]; then
        echo "TIMEOUT"
    elif grep -q "DONE (" "$work.log"; then
        sed -n 's/.*DONE (\([A-Z]*\), rc=[0-9]*).*/\1/p' "$work.log" | tail -1
    else
        echo "NONE"
    fi
}

# SELFTEST
# A copy of the RTL whose issue register drops row 5 of every strip has a gap inside each round,
# and the proof must find it. An error or an undecided run is a failure here too.
if [ "${1:-}" = "--selftest" ]; then
    tree=$(mktemp -d)
    mkdir -p "$tree/tb"
    cp -r formal rtl "$tree"/
    cp -r tb/models "$tree/tb"/
    if ! grep -q "iss_valid <= issue_row;" "$tree/rtl/gpm_sequencer.v"; then
        rm -rf "$tree"
        echo "TOKEN PROOF FAIL: selftest finds no issue register to break"
        exit 1
    fi
    sed -i "s/iss_valid <= issue_row;/iss_valid <= issue_row \& (row != 7'd5);/" "$tree/rtl/gpm_sequencer.v"

    result=$(prove "$tree" "$out/selftest")
    rm -rf "$tree"
    echo "$result" | sed '$d'
    if [ "$(echo "$result" | tail -1)" != "FAIL" ] || ! echo "$result" | grep -q "failed assertion"; then
        echo "TOKEN PROOF FAIL: selftest did not fail on a gap in a round (status $(echo "$result" | tail -1))"
        exit 1
    fi
    echo "TOKEN PROOF PASS: selftest fails on a gap in a round"
    exit 0
fi

# PROOF
result=$(prove "$PWD" "$out/proof")
echo "$result" | sed '$d'
if [ "$(echo "$result" | tail -1)" != "PASS" ]; then
    echo "TOKEN PROOF FAIL: status $(echo "$result" | tail -1), see $out/proof.log"
    exit 1
fi

# A checker that failed to bind would leave nothing to prove: four asserts in each of the four lanes
asserts=$(sed -n 's/^ *\([0-9]*\) *\$assert$/\1/p' "$out/proof/model/design_aiger.log" | tail -1)
if [ "${asserts:-0}" -ne 16 ]; then
    echo "TOKEN PROOF FAIL: ${asserts:-no} asserts in the model, 16 expected"
    exit 1
fi
echo "TOKEN PROOF PASS: every lane's active rows are followed by a row or a round-end token"

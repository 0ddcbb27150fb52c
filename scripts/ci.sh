#!/bin/bash
# Landing checks: lock, design and bench (with mutants and coverage), model, freeze check, lane token proof, and for both
# levels the flow to placement, early sign-off and floorplan targets (the two levels side by side). The ECO levels get
# lock, design and bench on the patched copy, and early sign-off on their synthesized netlists.
set -u
cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED: $name (last lines of build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

verdict() {
  # a signoff run passes here when its verdict is PASS, OPEN or PARTIAL
  local log="$1"
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

signoff_only() {
  local out="$1"
  local only="$2"
  signoff run signoff/tarija_gpm.toml --only "$only" --out "$out" | tee "$out.log"
  verdict "$out.log"
}

# ECO LEVELS
# The patched copy first, then its synthesis for both ECO levels in the background while the rest runs
eco_early() {
  local level="$1"
  make synth DESIGN="$level" BUILD_DIR="build/$level" || return 1
  signoff run "signoff/$level.toml" --early "build/$level/1_synth.v" --out "build/signoff/ci_early_$level" | tee "build/signoff/ci_early_$level.log"
  verdict "build/signoff/ci_early_$level.log"
}

eco_function() {
  local level="$1"
  signoff run "signoff/$level.toml" --only lock,design,bench --out "build/signoff/ci_function_$level" | tee "build/signoff/ci_function_$level.log"
  verdict "build/signoff/ci_function_$level.log"
}

mkdir -p build/signoff
step eco_src make eco-src
eco_pids=""
for level in tarija_gpm_eco1 tarija_gpm_1300mhz_eco1; do
  eco_early "$level" >"build/ci/early_$level.log" 2>&1 &
  eco_pids="$eco_pids $!"
done

step lock signoff lock
step model_cases python3 model/gen_cases.py --check
step model_hand python3 model/check_hand.py
step function signoff_only build/signoff/ci_function lock,design,bench,mutants,coverage
step freeze scripts/freeze_check.sh
step xcheck scripts/xcheck.sh
step xcheck_selftest scripts/xcheck.sh --selftest
step token_proof scripts/token_proof.sh
step token_proof_selftest scripts/token_proof.sh --selftest
step mem_slot scripts/mem_slot_test.sh
step function_tarija_gpm_eco1 eco_function tarija_gpm_eco1
step function_tarija_gpm_1300mhz_eco1 eco_function tarija_gpm_1300mhz_eco1
# Both levels to placement side by side, half the threads each
half=$(( threads > 1 ? threads / 2 : 1 ))
echo "=== place and place_grade"
make ci-place THREADS="$half" >build/ci/place.log 2>&1 &
place_pid=$!
make ci-place-grade THREADS="$half" >build/ci/place_grade.log 2>&1 &
grade_pid=$!
for name in place place_grade; do
  pid=$place_pid
  [ "$name" = place_grade ] && pid=$grade_pid
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ok: $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAILED: $name (last lines of build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
done

set -- $eco_pids
for level in tarija_gpm_eco1 tarija_gpm_1300mhz_eco1; do
  pid=$1
  shift
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ok: early_$level"
  else
    failed=$((failed + 1))
    failures="$failures early_$level"
    echo "FAILED: early_$level (last lines of build/ci/early_$level.log)"
    tail -n 30 "build/ci/early_$level.log"
  fi
done

echo
[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

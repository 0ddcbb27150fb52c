#!/bin/bash
# usage: BUILD_DIR=FOLDER scripts/stamp_test.sh
set -u
set -o pipefail
shopt -s nullglob dotglob
cd "$(dirname "$0")/.."
build="${BUILD_DIR:-build/${DESIGN:-tarija_gpm}}"

# The inner runs of make take their options and variables from this script alone
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

# STAGES OF gds-eco AND views
targets="gds-eco views"
stages=(synth floorplan place cts grt route final eco gds_eco views)
declare -A outputs=(
    [synth]=1_synth.v [floorplan]=2_floorplan.odb [place]=3_place.odb [cts]=4_cts.odb
    [grt]=5_1_grt.odb [route]=5_route.odb [final]=6_final.odb [eco]=6_eco.odb
    [gds_eco]=6_eco.gds [views]=views/.done
)
changed_input=flow/finish.tcl
changed_stage=final

fail() {
    echo "STAMP TEST FAIL: $*"
    exit 1
}

# TOOLS AND BUILD
for tool in make sha256sum git python3 awk cut cmp stat tar find realpath; do
    command -v "$tool" >/dev/null || fail "$tool not installed"
done
[ -d "$build" ] || fail "no build folder $build"
build=$(realpath "$build")
for stage in "${stages[@]}"; do
    [ -f "$build/stamps/$stage" ] || fail "no stamp $build/stamps/$stage"
    [ -e "$build/${outputs[$stage]}" ] || fail "no ${outputs[$stage]} in $build"
done
[ -f "$changed_input" ] || fail "no $changed_input in the checkout"
echo "stamp test: build $build"

scratch=$(mktemp -d /tmp/stamp_test.XXXXXX) || fail "no scratch folder"
trap 'rm -rf "$scratch"' EXIT

snapshot() {
    find "$build" -printf '%P %s %T@\n' | sort
}
before=$(snapshot) || fail "cannot list $build"

# STAND-IN TOOLS
# make exports BUILD_DIR, so a stage started on a scratch folder would write through its links into
# the build under test. Every stage command goes to a stand-in that refuses it, so make stops there.
mkdir -p "$scratch/bin"
for tool in openroad yosys klayout; do
    printf '#!/bin/sh\necho "stamp test: %s refused, a stage was started"\nexit 1\n' "$tool" > "$scratch/bin/$tool"
    chmod +x "$scratch/bin/$tool"
done
export PATH="$scratch/bin:$PATH"
stand_ins=(OPENROAD="$scratch/bin/openroad" YOSYS="$scratch/bin/yosys" KLAYOUT="$scratch/bin/klayout")

# Stamps copied with their dates, logs of its own, links to everything else
mirror() {
    local folder=$1 entry
    mkdir -p "$folder/logs"
    cp -pr "$build/stamps" "$folder/stamps" || fail "cannot copy the stamps"
    for entry in "$build"/*; do
        case "${entry##*/}" in
            stamps|logs) ;;
            *) ln -s "$entry" "$folder/" ;;
        esac
    done
}

# Stages whose stamp under the folder differs from the build's, in content or date
rewritten_stamps() {
    local folder=$1 stage list=""
    for stage in "${stages[@]}"; do
        if ! cmp -s "$folder/stamps/$stage" "$build/stamps/$stage" \
           || [ "$(stat -c %y "$folder/stamps/$stage")" != "$(stat -c %y "$build/stamps/$stage")" ]; then
            list="$list $stage"
        fi
    done
    echo "${list# }"
}

# A make log, indented, or a line that says it is empty
show() {
    if [ -s "$1" ]; then
        sed 's/^/    /' "$1"
    else
        echo "    (make printed nothing)"
    fi
}

# Stages that a make log says were started, or whose inputs changed
stage_lines() {
    sed -n "s/^\([A-Za-z_]*\): $1\$/\1/p" "$2" | tr '\n' ' ' | sed 's/ $//'
}

failures=""

# CASE 1: THE SAME BUILD THROUGH ANOTHER PATH
mirror "$scratch/build"
ln -s "$scratch/build" "$scratch/other"
echo "case 1: make $targets BUILD_DIR=$scratch/other"
make --no-print-directory $targets BUILD_DIR="$scratch/other" "${stand_ins[@]}" > "$scratch/case1.log" 2>&1
status=$?
show "$scratch/case1.log"
started=$(stage_lines running "$scratch/case1.log")
changed=$(stage_lines "inputs changed" "$scratch/case1.log")
rewritten=$(rewritten_stamps "$scratch/build")
echo "case 1: exit status $status, inputs changed: ${changed:-none}, stages started: ${started:-none}, stamps rewritten: ${rewritten:-none}"
if [ "$status" -ne 0 ] || [ -n "$started$changed$rewritten" ]; then
    echo "case 1: FAIL"
    failures="$failures case1"
else
    echo "case 1: PASS"
fi

# CASE 2: ONE CHANGED INPUT
# The real run shows the first stage that make starts, and the dry run, with the database before
# that stage held, the stages that follow it. A dry run alone lists every stage, because every
# stamp depends on FORCE.
mkdir "$scratch/checkout"
git ls-files -z | tar --null -T - -cf - | tar -C "$scratch/checkout" -xf - || fail "cannot copy the checkout"
printf '\n# stamp test\n' >> "$scratch/checkout/$changed_input"
mirror "$scratch/changed"
echo "case 2: a comment appended to $changed_input, make $targets BUILD_DIR=$scratch/changed"
make -C "$scratch/checkout" --no-print-directory $targets BUILD_DIR="$scratch/changed" "${stand_ins[@]}" > "$scratch/case2.log" 2>&1
status=$?
show "$scratch/case2.log"
started=$(stage_lines running "$scratch/case2.log")
changed=$(stage_lines "inputs changed" "$scratch/case2.log")
rewritten=$(rewritten_stamps "$scratch/changed")
echo "case 2: exit status $status, inputs changed: ${changed:-none}, stages started: ${started:-none}, stamps rewritten: ${rewritten:-none}"

index=0
while [ "${stages[$index]:-}" != "$changed_stage" ]; do
    [ "$index" -lt "${#stages[@]}" ] || fail "$changed_stage is not a stage"
    index=$((index + 1))
done
held="$scratch/changed/${outputs[${stages[$index - 1]}]}"
expected="${stages[*]:$index}"
make -C "$scratch/checkout" --no-print-directory -n $targets BUILD_DIR="$scratch/changed" -o "$held" \
    "${stand_ins[@]}" > "$scratch/case2_dry.log" 2>&1
dry_status=$?
would_run=$(sed -n 's/^echo "\([A-Za-z_]*\): running"$/\1/p' "$scratch/case2_dry.log" | sed 's/^views_.*/views/' | uniq | tr '\n' ' ' | sed 's/ $//')
echo "case 2: make -n $targets -o ${held##*/}, exit status $dry_status, stages: ${would_run:-none}"
if [ "$started" != "$changed_stage" ] || [ "$changed" != "$changed_stage" ] || [ "$rewritten" != "$changed_stage" ] \
   || ! grep -q '^stamp test: .* refused' "$scratch/case2.log" || [ "$dry_status" -ne 0 ] || [ "$would_run" != "$expected" ]; then
    echo "case 2: FAIL, expected only the $changed_stage stamp rewritten, $changed_stage started first, and make -n to list $expected"
    failures="$failures case2"
else
    echo "case 2: PASS"
fi

# THE BUILD UNDER TEST
after=$(snapshot) || fail "cannot list $build"
if [ "$before" != "$after" ]; then
    diff <(echo "$before") <(echo "$after") | head -20
    echo "build: FAIL, files of $build changed during the test"
    failures="$failures build"
else
    echo "build: $(echo "$after" | wc -l) entries, sizes and dates unchanged"
fi

[ -z "$failures" ] || fail "${failures# }"
echo "STAMP TEST PASS"

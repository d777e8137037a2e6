#!/bin/bash
# Unit testbench of the derivative, on its sources and on each deliberate break
# Usage: tests/v2/run.sh SIMULATION CELL_MODELS OUT_DIR
# SIMULATION is the simulator command of the project with @FILES@, @ARGS@ and
# @LOG@ in place of the file list, the plusargs and the log.
set -u

simulation=$1
cells=$2
out=$3
sources=${UNIT_SOURCES:-build/tree_verifier_v2/src}
jobs=4

if [ ! -d "$sources/rtl" ] || [ ! -f "$cells" ]; then
    echo "run.sh: $sources/rtl or $cells missing (make sources LEVEL=v2)"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"

file_list() {
    printf '%s\n' "$1"/*.v tb/macros/*.v "$cells" "$sources/tb/tree_verifier_tb_pkg.sv" tests/v2/unit_tb.sv > "$2"
}

simulate() {
    local command=$simulation
    command=${command//@FILES@/$1}
    command=${command//@ARGS@/$2}
    command=${command//@LOG@/$3}
    bash -c "$command"
}

# Unchanged sources
file_list "$sources/rtl" "$out/files.f"
started=$(date +%s)
simulate "$out/files.f" "" "$out/unit.log"
status=$?
grep -E '^(COVER|CASE|UNIT ERROR)' "$out/unit.log"
echo "unit testbench: exit $status, $(( $(date +%s) - started )) s, $(grep -E '^UNIT (PASS|FAIL)' "$out/unit.log")"
passed=0
failed=0
if [ $status -eq 0 ] && grep -q '^UNIT PASS$' "$out/unit.log"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

# Deliberate breaks
# Each patch names the case that must catch it and pieces of the errors that
# the case must report. A break passes when the bench fails for those reasons.
break_run() {
    local patch=$1
    local name
    local folder
    local case_name
    local missing
    name=$(basename "$patch" .patch)
    folder=$out/breaks/$name
    case_name=$(sed -n 's/^case: //p' "$patch")
    mkdir -p "$folder"
    cp -r "$sources/rtl" "$folder/rtl"
    if ! patch -p1 -s -d "$folder/rtl" < "$patch" > "$folder/patch.log" 2>&1; then
        echo "BREAK $name FAIL: patch does not apply"
        return
    fi
    file_list "$folder/rtl" "$folder/files.f"
    simulate "$folder/files.f" "+case=$case_name" "$folder/unit.log"
    if [ $? -eq 0 ] || ! grep -q '^UNIT FAIL' "$folder/unit.log"; then
        echo "BREAK $name FAIL: case $case_name passed on the broken RTL"
        return
    fi
    missing=0
    while read -r expect; do
        grep -q -F "$expect" "$folder/unit.log" || missing=1
    done < <(sed -n 's/^expect: //p' "$patch")
    if [ $missing -ne 0 ]; then
        echo "BREAK $name FAIL: case $case_name failed, but not with every expected error"
    else
        echo "BREAK $name PASS: case $case_name fails with:"
        sed -n 's/^expect: //p' "$patch" | while read -r expect; do
            echo "  $(grep -m 1 -F "$expect" "$folder/unit.log" | cut -c 1-200)"
        done
    fi
}

for patch in tests/v2/breaks/*.patch; do
    while [ "$(jobs -r | wc -l)" -ge $jobs ]; do sleep 1; done
    break_run "$patch" > "$out/$(basename "$patch" .patch).result" &
done
wait
for result in "$out"/*.result; do
    cat "$result"
    if grep -q '^BREAK .* PASS' "$result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "unit-v2: $(( $(date +%s) - started )) s in all"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# The repair cases of releases 1.2 and 2.3 on the released and the repaired RTL
# Usage: repair/cases.sh SIMULATION OUT_DIR CELLS
# SIMULATION is the simulator command with @FILES@, @ARGS@ and @LOG@ in place
# of the file list, the plusargs and the log; CELLS is the cell model file.
#
# Each case must end in BENCH FAIL on the RTL of every released level, with
# the error line that names its fault, and in BENCH PASS on both repaired
# levels. A run that ends in neither, or fails for another reason, fails
# the script.
set -u

simulation=$1
out=$2
cells=$3

# LEVEL|SOURCES|EXPECTED: the sources hold rtl/ and tb/
levels=(
    "1.0|.|FAIL"
    "1.1|build/tree_verifier_eco1/src|FAIL"
    "2.0|build/tree_verifier_v2/src|FAIL"
    "2.1|build/tree_verifier_eco2/src|FAIL"
    "1.2|build/tree_verifier_repair1/src|PASS"
    "2.3|build/tree_verifier_repair2/src|PASS"
)

# CASE|ERROR: the bench error that the released RTL must give
cases=(
    "idle_drain|idle_drain, level [0-9]: STATUS [0-9a-f]* with the fetch of draining slot [0-9a-f]* still out"
    "idle_disabled|idle_disabled, a lookup in every cycle: STATUS.idle read 1 [0-9]* of 20 times"
    "reset_write|reset_write: write of [0-9a-f]* to CHANNEL answered ERROR, and CHANNEL reads"
)

simulate() {
    local command=$simulation
    command=${command//@FILES@/$1}
    command=${command//@ARGS@/$2}
    command=${command//@LOG@/$3}
    bash -c "$command"
}

verdict() {
    if grep -q '^BENCH FAIL' "$1"; then
        echo FAIL
    elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1)" = "BENCH PASS" ]; then
        echo PASS
    else
        echo NONE
    fi
}

status=0
mkdir -p "$out"
for level_entry in "${levels[@]}"; do
    IFS='|' read -r level sources expected <<< "$level_entry"
    files="$out/files_$level.f"
    {
        echo "-I$sources/tb"
        ls "$sources"/rtl/*.v
        ls tb/macros/*.v
        echo "$cells"
        echo "$sources/tb/tree_verifier_tb_pkg.sv"
        echo "$sources/tb/tree_verifier_tb.sv"
    } > "$files"
    for case_entry in "${cases[@]}"; do
        IFS='|' read -r name error <<< "$case_entry"
        log="$out/${level}_$name.log"
        simulate "$files" "+test=$name +period_ns=0.909" "$log"
        result=$(verdict "$log")
        if [ "$result" = NONE ]; then
            echo "repair-cases: $level $name ended in no verdict, see $log"
            status=1
        elif [ "$result" != "$expected" ]; then
            echo "repair-cases: $level $name $result, expected $expected, see $log"
            status=1
        elif [ "$expected" = FAIL ] && ! grep -q "^BENCH ERROR at .*: $error" "$log"; then
            echo "repair-cases: $level $name failed, but not with '$error', see $log"
            grep -m 3 '^BENCH ERROR' "$log"
            status=1
        else
            echo "repair-cases: $level $name $result as expected$( [ "$expected" = FAIL ] && echo ": $(grep -m 1 "^BENCH ERROR at .*: $error" "$log" | sed 's/^BENCH ERROR at [^:]*: //')")"
        fi
    done
done
exit $status

#!/bin/bash
# Hand-made mutants of the CONTROL[2] configuration lock, each run on the lock part of the register run
# Usage: eco/eco1_mutants.sh SIMULATION OUT_DIR
# SIMULATION is the simulator command with @FILES@, @ARGS@ and @LOG@ in place
# of the file list, the plusargs and the log; OUT_DIR holds files.f.
#
# A sed that changes nothing, a compile error or a run that ends in neither
# BENCH PASS nor BENCH FAIL stops the script, since that is no kill. A
# survivor must be proved equal to the unchanged RTL, or the script fails.
set -u

simulation=$1
out=$2
plusargs="+test=registers +lock +period_ns=0.909"
jobs=4

if [ ! -f "$out/files.f" ]; then
    echo "eco1_mutants: $out/files.f missing (make eco1-mutants)"
    exit 1
fi
original=$(grep -m 1 '/control_registers\.v$' "$out/files.f")
if [ -z "$original" ] || [ ! -f "$original" ]; then
    echo "eco1_mutants: no control_registers.v in $out/files.f"
    exit 1
fi

# NAME|SED: one mutant each, the sed applied to a copy of control_registers.v
mutants=(
    "lock_ignored|s/wire configurable = !enable \&\& idle \&\& !lock;/wire configurable = !enable \&\& idle;/"
    "configuration_unlocked|s/|| (bridge_write \&\& select_configuration \&\& !configurable)/|| (bridge_write \&\& select_configuration \&\& (enable || !idle))/"
    "invalidate_unlocked|s/|| (bridge_write \&\& invalidate_request \&\& !configurable)/|| (bridge_write \&\& invalidate_request \&\& (enable || !idle))/"
    "enable_refused_when_locked|s/wire refused = !mapped$/wire refused = !mapped || (bridge_write \&\& select_control \&\& lock)/"
    "judged_after_write|s/wire configurable = !enable \&\& idle \&\& !lock;/wire configurable = !enable \&\& idle \&\& !lock \&\& !(bridge_valid \&\& bridge_write \&\& select_control \&\& bridge_wdata[2]);/"
    "set_by_refused_write|s/end else if (write_accepted \&\& select_control \&\& bridge_wdata\[2\]) begin/end else if (bridge_valid \&\& bridge_write \&\& select_control \&\& bridge_wdata[2]) begin/"
    "set_by_any_register|s/end else if (write_accepted \&\& select_control \&\& bridge_wdata\[2\]) begin/end else if (write_accepted \&\& bridge_wdata[2]) begin/"
    "set_by_any_control_write|s/end else if (write_accepted \&\& select_control \&\& bridge_wdata\[2\]) begin/end else if (write_accepted \&\& select_control) begin/"
    "reset_keeps|s/^\( *\)lock <= 1'b0;/\1lock <= lock;/"
    "never_set|s/^\( *\)lock <= 1'b1;/\1lock <= 1'b0;/"
    "read_stuck_at_0|s/read_value = {29'd0, lock, 1'b0, enable};/read_value = {29'd0, 1'b0, 1'b0, enable};/"
    "read_in_bit1|s/read_value = {29'd0, lock, 1'b0, enable};/read_value = {30'd0, lock, enable};/"
    "enable_with_invalidate|s/enable_after_invalidate <= bridge_wdata\[0\];/enable_after_invalidate <= bridge_wdata[0]; if (bridge_wdata[2]) enable <= bridge_wdata[0];/"
)

simulate() {
    local command=$simulation
    command=${command//@FILES@/$1}
    command=${command//@ARGS@/$2}
    command=${command//@LOG@/$3}
    bash -c "$command"
}

# PASS, FAIL or NONE from the bench's last verdict in a log
verdict() {
    if grep -q '^BENCH FAIL' "$1"; then
        echo FAIL
    elif [ "$(grep -E '^BENCH (PASS|FAIL)' "$1" | tail -n 1)" = "BENCH PASS" ]; then
        echo PASS
    else
        echo NONE
    fi
}

rm -rf "$out/reference" "$out/mutants" "$out"/*.result
mkdir -p "$out/reference" "$out/mutants"
started=$(date +%s)

# Unchanged RTL
reference=$out/reference/run.log
simulate "$out/files.f" "$plusargs" "$reference"
if [ "$(verdict "$reference")" != PASS ]; then
    echo "eco1_mutants: the unchanged RTL does not pass the lock run, see $reference"
    exit 1
fi
sweep=$(grep -m 1 '^locking write: ' "$reference")
if [ -z "$sweep" ]; then
    echo "eco1_mutants: the lock cases did not run on the unchanged RTL (is tb/tree_verifier_tests.svh the patched one?), see $reference"
    exit 1
fi
meet=$(sed -n 's/^CONTROL = 0x7 beside lookups: .*, the decision cycle met \([0-9]*\) times$/\1/p' "$reference")
if [ "${meet:-0}" -lt 1 ]; then
    echo "eco1_mutants: no lookup reached the tag compare in the cycle after the locking write was decided, see $reference"
    exit 1
fi
echo "reference: BENCH PASS; $sweep; $(grep -m 1 '^CONTROL = 0x7 beside lookups: ' "$reference")"

# yosys: is the mutant the same circuit as the unchanged RTL?
equivalent() {
    command -v yosys > /dev/null || return 1
    yosys -q -l "$2.yosys.log" -p "read_verilog -sv $original; rename control_registers gold;
        read_verilog -sv $1; rename control_registers gate; proc; opt_clean;
        equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert" \
        > /dev/null 2>&1
}

mutant_run() {
    local name=$1
    local expression=$2
    local folder=$out/mutants/$name
    local log=$folder/run.log
    mkdir -p "$folder"
    cp "$original" "$folder/control_registers.v"
    if ! sed -i -e "$expression" "$folder/control_registers.v" 2> "$folder/sed.log"; then
        echo "MUTANT $name ERROR: the sed failed: $(head -n 1 "$folder/sed.log")"
        return
    fi
    if cmp -s "$original" "$folder/control_registers.v"; then
        echo "MUTANT $name ERROR: the sed changed nothing"
        return
    fi
    awk -v original="$original" -v mutant="$folder/control_registers.v" \
        '$0 == original { print mutant; next } { print }' "$out/files.f" > "$folder/files.f"
    simulate "$folder/files.f" "$plusargs" "$log"
    case $(verdict "$log") in
        FAIL)
            echo "MUTANT $name KILLED ($(grep -c '^BENCH ERROR' "$log") errors shown)"
            echo "  first: $(grep -m 1 '^BENCH ERROR' "$log" | cut -c 1-240)"
            ;;
        PASS)
            if equivalent "$folder/control_registers.v" "$folder/equiv"; then
                echo "MUTANT $name SURVIVED (equivalent: yosys proves it the same circuit as the unchanged RTL)"
            else
                echo "MUTANT $name SURVIVED"
            fi
            ;;
        *)
            echo "MUTANT $name ERROR: the run did not end in BENCH PASS or BENCH FAIL (compile error or crash), see $log"
            ;;
    esac
}

for entry in "${mutants[@]}"; do
    while [ "$(jobs -r | wc -l)" -ge $jobs ]; do sleep 1; done
    name=${entry%%|*}
    mutant_run "$name" "${entry#*|}" > "$out/$name.result" &
done
wait

killed=0
survived=0
equivalents=0
errors=0
for entry in "${mutants[@]}"; do
    name=${entry%%|*}
    cat "$out/$name.result"
    if grep -q "^MUTANT $name KILLED" "$out/$name.result"; then
        killed=$((killed + 1))
    elif grep -q "^MUTANT $name SURVIVED (equivalent" "$out/$name.result"; then
        equivalents=$((equivalents + 1))
    elif grep -q "^MUTANT $name SURVIVED" "$out/$name.result"; then
        survived=$((survived + 1))
    else
        errors=$((errors + 1))
    fi
done
echo "eco1-mutants: $killed of ${#mutants[@]} killed, $equivalents equivalent, $survived survived, $errors not built or run" \
     "($(( $(date +%s) - started )) s)"
[ $errors -eq 0 ] && [ $survived -eq 0 ]

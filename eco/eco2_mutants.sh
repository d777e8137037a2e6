#!/bin/bash
# Hand-made mutants of ERROR_INFO[30] overrun, each run on the overrun run
# Usage: eco/eco2_mutants.sh SIMULATION OUT_DIR
# SIMULATION is the simulator command with @FILES@, @ARGS@ and @LOG@ in place
# of the file list, the plusargs and the log; OUT_DIR holds files.f.
#
# A sed that changes nothing, a compile error or a run that ends in neither
# BENCH PASS nor BENCH FAIL stops the script, since that is no kill. A
# survivor must be proved equal to the unchanged RTL, or the script fails.
set -u

simulation=$1
out=$2
plusargs="+test=registers +lock +overrun +period_ns=0.909"
jobs=4

if [ ! -f "$out/files.f" ]; then
    echo "eco2_mutants: $out/files.f missing (make eco2-mutants)"
    exit 1
fi
original=$(grep -m 1 '/control_registers\.v$' "$out/files.f")
if [ -z "$original" ] || [ ! -f "$original" ]; then
    echo "eco2_mutants: no control_registers.v in $out/files.f"
    exit 1
fi

# NAME|SED: one mutant each, the sed applied to a copy of control_registers.v
mutants=(
    "set_without_clear_term|s/wire set_overrun = error_valid \&\& error_info_valid \&\& !clear_error_valid;/wire set_overrun = error_valid \&\& error_info_valid;/"
    "set_without_valid|s/wire set_overrun = error_valid \&\& error_info_valid \&\& !clear_error_valid;/wire set_overrun = error_valid \&\& !clear_error_valid;/"
    "set_without_error|s/wire set_overrun = error_valid \&\& error_info_valid \&\& !clear_error_valid;/wire set_overrun = error_info_valid \&\& !clear_error_valid;/"
    "set_blocked_by_bit30|s/wire set_overrun = error_valid \&\& error_info_valid \&\& !clear_error_valid;/wire set_overrun = error_valid \&\& error_info_valid \&\& !(write_accepted \&\& select_error_info \&\& bridge_wdata[30]);/"
    "set_blocked_by_any_write|s/wire set_overrun = error_valid \&\& error_info_valid \&\& !clear_error_valid;/wire set_overrun = error_valid \&\& error_info_valid \&\& !(write_accepted \&\& select_error_info);/"
    "clear_ignores_valid|s/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata\[30\] \&\& !error_info_valid;/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata[30];/"
    "clear_on_bit31|s/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata\[30\] \&\& !error_info_valid;/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata[31] \&\& !error_info_valid;/"
    "clear_without_write_accepted|s/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata\[30\] \&\& !error_info_valid;/wire clear_overrun = select_error_info \&\& bridge_wdata[30] \&\& !error_info_valid;/"
    "clear_on_read|s/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata\[30\] \&\& !error_info_valid;/wire clear_overrun = bridge_valid \&\& select_error_info \&\& bridge_wdata[30] \&\& !error_info_valid;/"
    "clear_any_register|s/wire clear_overrun = write_accepted \&\& select_error_info \&\& bridge_wdata\[30\] \&\& !error_info_valid;/wire clear_overrun = write_accepted \&\& bridge_wdata[30] \&\& !error_info_valid;/"
    "clear_sets|/end else if (clear_overrun) begin/{n;s/error_info_overrun <= 1'b0;/error_info_overrun <= 1'b1;/}"
    "clear_over_set|s/end else if (set_overrun) begin/end else if (set_overrun \&\& !clear_overrun) begin/"
    "reset_keeps|/if (reset) begin/{n;s/error_info_overrun <= 1'b0;/error_info_overrun <= error_info_overrun;/}"
    "stuck_at_0|/end else if (set_overrun) begin/{n;s/error_info_overrun <= 1'b1;/error_info_overrun <= 1'b0;/}"
    "read_stuck_at_1|s/read_value = {error_info_valid, error_info_overrun, 14'd0,/read_value = {error_info_valid, 1'b1, 14'd0,/"
    "read_valid_as_overrun|s/read_value = {error_info_valid, error_info_overrun, 14'd0,/read_value = {error_info_valid, error_info_valid, 14'd0,/"
    "read_in_bit29|s/read_value = {error_info_valid, error_info_overrun, 14'd0,/read_value = {error_info_valid, 1'b0, error_info_overrun, 13'd0,/"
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
    echo "eco2_mutants: the unchanged RTL does not pass the overrun run, see $reference"
    exit 1
fi
if ! grep -q '^overrun: checks by case' "$reference"; then
    echo "eco2_mutants: the overrun cases did not run on the unchanged RTL (is tb/tree_verifier_tests.svh the patched one?), see $reference"
    exit 1
fi
meet=$(sed -n 's/^overrun b: the error meets the write in its cycle at offset \([0-9]*\)$/\1/p' "$reference")
probe_b=$(sed -n 's/^OVERRUN_PROBE SAME b [0-9]* at offsets\(.*\)$/\1/p' "$reference")
probe_f1=$(sed -n 's/^OVERRUN_PROBE SAME f1 \([0-9]*\) at offsets.*$/\1/p' "$reference")
probe_f2=$(sed -n 's/^OVERRUN_PROBE SAME f2 \([0-9]*\) at offsets.*$/\1/p' "$reference")
if grep -q '^OVERRUN_PROBE ERROR' "$reference" || [ -z "$meet" ] || [ "$probe_b" != " $meet" ] ||
        [ "${probe_f1:-0}" -lt 1 ] || [ "${probe_f2:-0}" -lt 1 ]; then
    echo "eco2_mutants: the sweeps did not put an error into the cycle of the write (bench: offset ${meet:-none};" \
         "probe: b at offsets${probe_b:- none}, f1 ${probe_f1:-0} and f2 ${probe_f2:-0} times), see $reference"
    exit 1
fi
echo "reference: BENCH PASS; $(grep '^overrun: checks by case' "$reference" | sed 's/^overrun: //');" \
     "the error meets the write at offset $meet (bench), and the probe sees it in the write's cycle there" \
     "(b at offset$probe_b, f1 $probe_f1 and f2 $probe_f2 times)"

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
    local first
    local cases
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
            first=$(grep -m 1 '^BENCH ERROR' "$log" | cut -c 1-240)
            cases=$(sed -n 's/^BENCH ERROR at .*: overrun \([a-h]\): .*/\1/p' "$log" | sort -u | tr -d '\n')
            echo "MUTANT $name KILLED (overrun cases failing: ${cases:-none}; $(grep -c '^BENCH ERROR' "$log") errors shown)"
            echo "  first: $first"
            [ -n "$cases" ] && echo "  first of the overrun cases: $(grep -m 1 '^BENCH ERROR at .*: overrun [a-h]: ' "$log" | cut -c 1-240)"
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
echo "eco2-mutants: $killed of ${#mutants[@]} killed, $equivalents equivalent, $survived survived, $errors not built or run" \
     "($(( $(date +%s) - started )) s)"
[ $errors -eq 0 ] && [ $survived -eq 0 ]

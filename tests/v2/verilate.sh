#!/bin/bash
# Unit testbench of the derivative built and run in Verilator
# Usage: tests/v2/verilate.sh CELL_MODELS OUT_DIR [PLUSARGS]
set -u

cells=$1
out=$2
shift 2
sources=build/tree_verifier_v2/src

mkdir -p "$out"
printf '%s\n' "$sources"/rtl/*.v tb/macros/*.v "$cells" "$sources/tb/tree_verifier_tb_pkg.sv" tests/v2/unit_tb.sv > "$out/files.f"

# Lint and style warnings are left to the RTL's own checks
if ! verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Itests/v2 \
        --top-module tree_verifier_tb -Mdir "$out/obj" -o unit_tb -f "$out/files.f" > "$out/build.log" 2>&1; then
    echo "verilate.sh: build failed, see $out/build.log"
    exit 1
fi
"$out/obj/unit_tb" "$@" > "$out/unit.log" 2>&1
status=$?
grep -E '^(COVER|CASE|UNIT)' "$out/unit.log"
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/unit.log"
[ $status -eq 0 ] && grep -q '^UNIT PASS$' "$out/unit.log"

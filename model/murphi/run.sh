#!/usr/bin/env bash
# Model-check the Murphi models: run.sh BUILD_DIR [MODEL...]
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:?usage: run.sh BUILD_DIR [MODEL...]}
shift
models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(slot_messages lookup_pipeline)
fi
threads=${MODEL_THREADS:-2}
limit_s=300

if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ] && command -v apt-get > /dev/null; then
    apt-get install -y rumur > /dev/null || { echo "FAIL: rumur could not be installed"; exit 1; }
  else
    echo "FAIL: rumur is not installed (Debian package rumur)"
    exit 1
  fi
fi
mkdir -p "$build"

status=0
for model in "${models[@]}"; do
  source_file=$here/$model.m
  log=$build/$model.log
  if [ ! -f "$source_file" ]; then
    echo "FAIL $model: no $source_file"
    status=1
    continue
  fi

  if ! rumur --threads "$threads" --deadlock-detection stuck \
       --output "$build/$model.c" "$source_file" > "$build/$model.rumur.log" 2>&1; then
    echo "FAIL $model: rumur could not translate the model, see $build/$model.rumur.log"
    status=1
    continue
  fi
  if ! gcc -std=c11 -O2 -mcx16 -o "$build/$model" "$build/$model.c" -lpthread \
       > "$build/$model.gcc.log" 2>&1; then
    echo "FAIL $model: the checker did not compile, see $build/$model.gcc.log"
    status=1
    continue
  fi

  start=$EPOCHREALTIME
  timeout "$limit_s" "$build/$model" > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$EPOCHREALTIME" 'BEGIN { printf "%.1f", b - a }')
  explored=$(grep -E '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')

  # A time-out is a failure, and so is any run that does not end with no error.
  if [ $code -eq 124 ]; then
    echo "FAIL $model: over ${limit_s} s, cut the model down"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL $model: exit $code, $explored, see $log"
    grep -E '^[[:space:]]*(invariant .* failed|liveness property .* violated|cover .* not hit|Assertion failed|.*read of undefined|.*deadlock)' "$log" | head -n 5
    status=1
  else
    echo "PASS $model: $explored ($seconds s wall)"
  fi
done
exit $status

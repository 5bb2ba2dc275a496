#!/bin/sh
# Usage: run.sh NAME MODEL THREADS EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the message that the run must stop with.
set -eu

name=$1
model=$2
threads=$3
expect=$4
shift 4
build=${BUILD:-../build/model}
limit=${TIMEOUT:-300}
mkdir -p "$build"

# SETTINGS
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$source"; then
    echo "$name: FAIL, $model has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
done

# VERIFIER
"${RUMUR:-rumur}" --quiet --threads "$threads" --deadlock-detection stuttering \
  --pack-state off --output "$build/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
log="$build/$name.log"
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
explored=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tr -s ' \t' ' ' || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $limit s"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "$name: FAIL, no summary in $log (exit $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q 'No error found\.' "$log"; then
    echo "$name: FAIL, expected no error:"
    grep -E 'failed|deadlock|error:|undefined' "$log" | head -3
    exit 1
  fi
  echo "$name: no error,$explored"
  exit 0
fi

# A counterexample run must stop with its own message and nothing else.
if [ "$status" -eq 0 ]; then
  echo "$name: FAIL, expected \"$expect\" but found no error"
  exit 1
fi
if ! grep -A2 'error trace for the error' "$log" | grep -qF "$expect"; then
  echo "$name: FAIL, expected \"$expect\" but stopped with:"
  grep -A2 'error trace for the error' "$log" | tail -1
  exit 1
fi
steps=$(grep -c '^Rule ' "$log" || true)
echo "$name: counterexample as expected, \"$expect\" after $steps steps,$explored"

#!/bin/sh
# usage: run.sh NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error message that the run must report.
set -eu
name=$1
model=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
mkdir -p "$build"

cp "$model" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : " "$model" || { echo "$name: no constant $constant in $model"; exit 1; }
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$build/$name.m"
done

rumur --threads 2 --pack-state off --deadlock-detection stuck --max-errors 4 \
  --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

status=0
start=$(date +%s)
timeout 300 "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: timed out after 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS $name: $states states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: $(grep -A2 'error trace for' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -A2 "error trace for" "$build/$name.log" | grep -qF "$expect"; then
  echo "CAUGHT $name: $expect ($states states in $seconds s)"
  exit 0
fi
echo "MISSED $name: expected \"$expect\""
exit 1

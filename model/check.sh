#!/bin/sh
# Run one Murphi model

name=$1
source=$2
expect=$3
shift 3
build=${BUILD:-../build/model}
threads=${THREADS:-4}
limit=${TIMEOUT:-900}
model=$build/$name.m
log=$build/$name.log
mkdir -p "$build"

# Set the constants of this variant
cp "$source" "$model"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: " "$model"; then
    echo "$name: $source has no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$model"
done

# Generate and compile the verifier
echo "$name: generating the verifier from $source $*"
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$model" || exit 1
echo "$name: compiling"
gcc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Explore, with a time limit so that a hung run fails
echo "$name: exploring with $threads threads, log in $log"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -n 1 | awk '{ print $1 }')
echo "$name: verifier exit status $status after $seconds s, ${states:-no} states"

# Judge the result
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: PASS"
    exit 0
  fi
  grep -m 3 -E "failed|violated|deadlock" "$log"
  echo "$name: FAIL, this model must pass"
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q -E "$expect" "$log"; then
  grep -m 1 -E "$expect" "$log"
  echo "$name: PASS, fails as it must"
  exit 0
fi
echo "$name: FAIL, this model must fail with \"$expect\""
exit 1

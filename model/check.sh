#!/bin/sh
# Run one protocol model

model=$1
name=$2
build=$3

# A broken variant passes only if it fails with the expected error
fault=${4:-0}
expect=${5:-}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur > /dev/null 2>&1; then
  echo "model: rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build" || exit 1

# Set the fault switch in a copy of the model, and the part to explore if
# MODEL_PART is given
source=$build/$name.m
log=$build/$name.log
part=${MODEL_PART:-0}
sed -e "s/^  FAULT: 0;/  FAULT: $fault;/" -e "s/^  PART: 0;/  PART: $part;/" "$model" > "$source" || exit 1
if ! grep -q "^  FAULT: $fault;" "$source"; then
  echo "model: $name: FAULT switch not found in $model"
  exit 1
fi
if [ "$part" != 0 ] && ! grep -q "^  PART: $part;" "$source"; then
  echo "model: $name: PART switch not found in $model"
  exit 1
fi

# Set other constants from MODEL_CONST, as NAME=VALUE words
for setting in ${MODEL_CONST:-}; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source" || exit 1
  if ! grep -q "^  $constant: $value;" "$source"; then
    echo "model: $name: constant $constant not found in $model"
    exit 1
  fi
  echo "model: $name: $constant = $value"
done

echo "model: $name: generating verifier"
rumur --threads 4 --deadlock-detection stuck --output "$build/$name.c" "$source" || exit 1

echo "model: $name: compiling"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

echo "model: $name: checking (limit $limit s)"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "model: $name: FAIL, no result within $limit s"
  exit 1
fi

# Normal configuration: no error
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "model: $name: PASS, $explored, $seconds s"
    exit 0
  fi
  echo "model: $name: FAIL (exit $status), log in $log"
  grep -A 3 "error trace\|not hit\|violated" "$log" | grep -v "^\s*thread" | head -n 12
  exit 1
fi

# Broken variant: the expected error
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -qE "$expect" "$log"; then
  echo "model: $name: error found as expected ($expect), $explored, $seconds s"
  exit 0
fi
echo "model: $name: FAIL, variant $fault was not caught (exit $status), log in $log"
exit 1

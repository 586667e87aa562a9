#!/usr/bin/env bash
# Run one formal check
set -u

cd "$(dirname "$0")/.."
root=$(pwd)
check=$1

# A planted fault names a patch of the RTL and the assertion that must fail on it
patch_file=${2:-}
expect=${3:-}
build=${FORMAL_BUILD:-build/formal}
limit=${FORMAL_TIME_LIMIT:-600}

if [ ! -f "formal/$check.sby" ]; then
  echo "formal: $check FAIL, formal/$check.sby not found"
  exit 1
fi

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "formal: $check FAIL, $tool is not installed"
    exit 1
  fi
done

# Patch a copy of the RTL for a planted fault
name=$check
rtl=$root/rtl
if [ -n "$patch_file" ]; then
  name=${check}_$(basename "$patch_file" .patch)
  rm -rf "$build/$name"
  mkdir -p "$build/$name/rtl" || exit 1
  cp rtl/*.sv "$build/$name/rtl/" || exit 1
  echo "formal: $name: applying $patch_file"
  if ! patch -s -p1 -d "$build/$name" < "$patch_file"; then
    echo "formal: $name FAIL, $patch_file does not apply"
    exit 1
  fi
  rtl=$(cd "$build/$name/rtl" && pwd)
fi
mkdir -p "$build/$name" || exit 1

# Run every task of the check, or only the proof for a planted fault. A cover task can search
# for a long time once the faulty RTL has made an assertion false.
tasks=()
if [ -n "$patch_file" ] && grep -q "^prove$" "formal/$check.sby"; then
  tasks=(prove)
fi
log=$build/$name/sby.log
echo "formal: $name: running sby ${tasks[*]:-all tasks} (limit $limit s), log $log"
start=$(date +%s)
FORMAL_RTL=$rtl FORMAL_MODELS=$root/models FORMAL_DIR=$root/formal \
  timeout "$limit" sby -f --prefix "$build/$name/run" "formal/$check.sby" "${tasks[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary: (engine|successful|  (failed assertion|reached cover))|DONE" "$log" | sed 's/^SBY [0-9:]* /formal: /'

if [ "$status" -eq 124 ]; then
  echo "formal: $name FAIL, no result within $limit s"
  exit 1
fi

# Name the engine and the depth of each task
mode=$(grep -E "^(\w+: )?mode " "formal/$check.sby" | sed 's/^\w*: *//; s/mode //' | tr '\n' '/' | sed 's,/$,,')
if [ ${#tasks[@]} -gt 0 ]; then
  mode=${tasks[*]}
fi
depth=$(grep -E "^(\w+: )?depth " "formal/$check.sby" | head -n 1 | awk '{print $NF}')
engine=$(grep -E "^(\w+: )?smtbmc " "formal/$check.sby" | head -n 1 | sed 's/^\w*: *//; s/--keep-going //')
method="$engine $mode depth $depth"

# Normal run: every task passes, a proof closes by induction
if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && ! grep -q "DONE (\(FAIL\|UNKNOWN\|TIMEOUT\|ERROR\)" "$log" && \
     { [[ $mode != *prove* ]] || grep -q "successful proof by k-induction" "$log"; }; then
    echo "formal: $check PASS, $method, $seconds s"
    exit 0
  fi
  echo "formal: $check FAIL (sby exit $status), $method, $seconds s, log $log"
  exit 1
fi

# Planted fault: the check fails on the expected assertion
if [ "$status" -ne 0 ] && grep -q "DONE (FAIL" "$log" && \
   grep -qE "failed assertion [^ ]*\b$expect\b" "$log"; then
  echo "formal: $name failed as expected ($expect), $method, $seconds s"
  exit 0
fi
echo "formal: $name FAIL, the fault was not caught by $expect (sby exit $status), log $log"
exit 1

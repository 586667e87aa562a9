#!/usr/bin/env bash
# Build the LSU testbench with Verilator and run every test
set -u

cd "$(dirname "$0")/.."
build=build/tb
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=fill"
  "+test=sizes"
  "+test=ecc"
  "+test=core_reset"
  "+test=rp_reset"
  "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
  "+test=registers"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=random +seed=3 +rp_period_ns=4.952 +rp_phase_ns=3.07"
  "+test=report_starve"
  "+test=report_phases"
  "+test=report_phases +swap=1"
  "+test=report_slow +slow_phase=0"
  "+test=report_slow +slow_phase=4"
  "+test=report_handover"
)

# Runs of the second build, with 6 directory ways
build_ways6=build/tb_ways6
runs_ways6=(
  "+test=report_handover"
  "+test=report_phases"
  "+test=report_slow +slow_phase=0"
)

rtl=(rtl/lsu_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/lsu_pkg.sv$'))
models=(models/fakeram7_128x64.sv models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv)
bench=(tb/lsu_tb_pkg.sv tb/lsu_ref_model.sv tb/lsu_dcache_model.sv tb/lsu_core_model.sv tb/lsu_rp_host.sv tb/lsu_tb.sv)

# Build into a folder, with any further Verilator options
build_bench() {
  local folder=$1
  shift
  mkdir -p "$folder"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lsu_tb "$@" \
      --Mdir "$folder/obj" -o lsu_tb "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$folder/build.log" 2>&1; then
    tail -30 "$folder/build.log"
    echo "build failed"
    exit 1
  fi
}

# Run each set of arguments on the build in a folder
failures=0
run_all() {
  local folder=$1
  local label=$2
  shift 2
  local args name log status last
  for args in "$@"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    log="$folder/$(echo "$name" | tr '=,+' '__.').log"
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/lsu_tb" $args +period_ns=1.111 > "$log" 2>&1
    status=$?
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      failures=$((failures + 1))
      echo "FAIL $label$name: $last"
    else
      echo "pass $label$name: $last"
    fi
  done
}

# Build and run
start=$(date +%s.%N)
echo "build: verilator, ${#rtl[@]} RTL files"
build_bench "$build"
built=$(date +%s.%N)
echo "build: done in $(printf '%.1f' "$(echo "$built - $start" | bc)") s"
run_all "$build" "" "${runs[@]}"
finish=$(date +%s.%N)
echo "runs: $(printf '%.1f' "$(echo "$finish - $built" | bc)") s for ${#runs[@]} runs"

# Build with 6 directory ways and run. The bench sets no parameter of the design, so this build
# takes a copy of the top level whose DIR_WAYS default is 6.
start=$(date +%s.%N)
echo "build: DIR_WAYS 6 in $build_ways6"
mkdir -p "$build_ways6/rtl"
sed 's/^  parameter int DIR_WAYS = 8$/  parameter int DIR_WAYS = 6/' rtl/erromango_lsu.sv > "$build_ways6/rtl/erromango_lsu.sv"
if ! grep -q '^  parameter int DIR_WAYS = 6$' "$build_ways6/rtl/erromango_lsu.sv"; then
  echo "build failed: no DIR_WAYS default of 8 in rtl/erromango_lsu.sv"
  exit 1
fi
ways6_rtl=()
for file in "${rtl[@]}"; do
  if [ "$file" = rtl/erromango_lsu.sv ]; then
    file=$build_ways6/rtl/erromango_lsu.sv
  fi
  ways6_rtl+=("$file")
done
rtl=("${ways6_rtl[@]}")
build_bench "$build_ways6" +define+LSU_DIR_WAYS=6
built=$(date +%s.%N)
echo "build: done in $(printf '%.1f' "$(echo "$built - $start" | bc)") s"
run_all "$build_ways6" "DIR_WAYS 6 " "${runs_ways6[@]}"
finish=$(date +%s.%N)
echo "runs: $(printf '%.1f' "$(echo "$finish - $built" | bc)") s for ${#runs_ways6[@]} runs"

if [ $failures -ne 0 ]; then
  echo "$failures run(s) failed"
  exit 1
fi
echo "all runs passed"

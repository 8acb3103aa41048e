#!/usr/bin/env bash
# Top-level testbench in Poppy on the RTL of a folder: tools/bench.sh RTL_FOLDER BUILD TEST..
# BENCH_FILE and BENCH_TOP name another bench, BENCH_ARGS adds plusargs to every run.
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_folder=$1
build=$2
shift 2
[ $# -gt 0 ] || { echo "BENCH FAIL: no tests named"; exit 1; }
threads=${THREADS:-2}
bench_file=${BENCH_FILE:-tb/ofdr_combiner_tb.sv}
bench_top=${BENCH_TOP:-ofdr_combiner_tb}
read -r -a bench_args <<< "${BENCH_ARGS:-}"
seed=${SEED:-1}
pdk_libs=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
cells=$pdk_libs/sky130_fd_sc_hd/verilog

command -v poppy >/dev/null || { echo "BENCH FAIL: poppy not found"; exit 1; }
mkdir -p "$build"

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || { echo "BENCH FAIL: no sources in design.json"; exit 1; }
sources=("${sources[@]/#rtl\//$rtl_folder/}")
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "BENCH FAIL: $source is missing"; exit 1; }
done

# The kit's macro models print every access unless VERBOSE is 0
sram_copies=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$pdk_libs/sky130_sram_macros/verilog/$macro.v" > "$build/$macro.v"
  grep -q "parameter VERBOSE = 0" "$build/$macro.v" || { echo "BENCH FAIL: VERBOSE not found in $macro.v"; exit 1; }
  sram_copies+=("$build/$macro.v")
done

{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  printf '%s\n' "${sram_copies[@]}" "${sources[@]}" "$bench_file"
} > "$build/files.f"

# Every test runs, and the script fails if any of them did
failed=()
for test in "$@"; do
  log=$build/$test.log
  status=0
  timeout 1200 poppy sim -f "$build/files.f" --top "$bench_top" --seed "$seed" --threads "$threads" \
    --build-threads "$threads" --cache "$build/cache" "+test=$test" "${bench_args[@]}" > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "$test: pass"
  else
    echo "$test: FAIL (exit code $status, $log)"
    grep -m 5 -E "error|FAIL|mismatch" "$log" || tail -5 "$log"
    failed+=("$test")
  fi
done

if [ ${#failed[@]} -gt 0 ]; then
  echo "BENCH FAIL: ${failed[*]}"
  exit 1
fi
echo "BENCH PASS: $*"

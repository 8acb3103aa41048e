#!/usr/bin/env bash
# Four-state start-up check of the RTL in Poppy: tools/fourstate.sh [RTL_FOLDER]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_folder=${1:-}
build=${FOURSTATE_BUILD:-build/fourstate}
threads=${THREADS:-4}
seed=${SEED:-1}
pdk_libs=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref
cells=$pdk_libs/sky130_fd_sc_hd/verilog

command -v poppy >/dev/null || { echo "FOURSTATE FAIL: poppy not found"; exit 1; }
mkdir -p "$build"

# Sources from design.json, or their copies in another folder
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#sources[@]} -gt 0 ] || { echo "FOURSTATE FAIL: no sources in design.json"; exit 1; }
if [ -n "$rtl_folder" ]; then
  sources=("${sources[@]/#rtl\//$rtl_folder/}")
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || { echo "FOURSTATE FAIL: $source is missing"; exit 1; }
done

# The kit's macro models print every access unless VERBOSE is 0
sram_copies=()
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$pdk_libs/sky130_sram_macros/verilog/$macro.v" > "$build/$macro.v"
  grep -q "parameter VERBOSE = 0" "$build/$macro.v" || { echo "FOURSTATE FAIL: VERBOSE not found in $macro.v"; exit 1; }
  sram_copies+=("$build/$macro.v")
done

# File list: the clock-gate cell comes from the kit's functional models
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale 1ns/1ps"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  printf '%s\n' "${sram_copies[@]}" "${sources[@]}" tb/fourstate_tb.sv
} > "$build/files.f"

log=$build/sim.log
status=0
timeout 900 poppy sim -f "$build/files.f" --top ofdr_combiner_fourstate_tb --seed "$seed" \
  --threads "$threads" --build-threads "$threads" --cache "$build/cache" > "$log" 2>&1 || status=$?

grep -E "^(fourstate:|FOURSTATE FAIL)" "$log" | head -30 || true
if [ $status -eq 0 ] && grep -q "^FOURSTATE PASS" "$log"; then
  echo "FOURSTATE PASS (log $log)"
  exit 0
fi
echo "FOURSTATE FAIL: exit code $status, see $log"
tail -20 "$log"
exit 1

#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL: tools/equivalence.sh NETLIST STAGES FOLDER RTL..
set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
# eqcheck refuses paths through symbolic links, and build/ is one
folder=$(realpath -m "$3")
shift 3
sources=()
for source in "$@"; do
  sources+=("$(realpath "$source")")
done

libs=$PDK_ROOT/sky130A/libs.ref
cell_lib=$libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs=("$libs"/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
           "$libs"/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib)

# Inputs one folder below the working folder, which eqcheck requires
rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"
cp "$cell_lib" "${sram_libs[@]}" "$folder/in/"

# The scan outputs exist only in the layout: off the reference and off a copy of the netlist
gatesyn ref --top ofdr_combiner --lib "$folder/in/$(basename "$cell_lib")" \
  --lib "$folder/in/$(basename "${sram_libs[0]}")" --lib "$folder/in/$(basename "${sram_libs[1]}")" \
  --remove-port scan_out --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" "${sources[@]}"
python3 - "$netlist" "$folder/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"\boutput\s+(\[15:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
EOF

cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: ofdr_combiner
verilog_design2_top: ofdr_combiner
liberty_files: ['in/$(basename "$cell_lib")', 'in/$(basename "${sram_libs[0]}")', 'in/$(basename "${sram_libs[1]}")']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_sample, hclk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_sample_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: 1200
threads: ${THREADS:-8}
report_json: report.json
log_file: eqcheck.log
EOF

cd "$folder"
eqcheck --config job.yaml

#!/usr/bin/env bash
# Proves a netlist equal to the RTL with eqcheck, in functional mode
# usage: tools/equiv.sh NETLIST HINTS_DIR WORK_DIR RTL_FILES...
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$2")
work=$3
shift 3
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"

kit=${PDK_IHP:-$PDK_ROOT/ihp-sg13g2}/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
      "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")

# Reference of the RTL; scan_out stays in both until the chains are stitched
gatesyn ref --top rsmp -D RSMP_LANES=${RSMP_LANES:-4} \
  --lib "${libs[0]}" --lib "${libs[1]}" --lib "${libs[2]}" \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1

cp "$netlist" in/net.v
cp -r "$hints" in/hints

cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'rsmp'
verilog_design2_top: 'rsmp'
liberty_files: ['${libs[0]}', '${libs[1]}', '${libs[2]}']
mode: replace
golden_x: free
coarse_cells: true
clock: ['vclk', 'pclk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/hints']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1500
JOB

status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out
exit $status

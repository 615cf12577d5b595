#!/usr/bin/env bash
# Proves a netlist equal to the RTL with eqcheck, in functional mode
# usage: [EQUIV_STITCHED=1] tools/equiv.sh NETLIST HINTS_DIR WORK_DIR RTL_FILES...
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

# Stitched chains drive scan_out, which the RTL ties low. Functional mode
# leaves them unread, so they come off the reference and a copy of the netlist.
remove=()
if [ "${EQUIV_STITCHED:-0}" = 1 ]; then
  remove=(--remove-port scan_out)
  python3 - "$netlist" in/net.v <<'EDIT'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
if not re.search(r"\bscan_out\b", head):
    sys.exit("equiv.sh: no scan_out port in the netlist")
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
body, count = re.subn(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out;", r"wire\1scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv.sh: no scan_out declaration in the netlist")
open(sys.argv[2], "w").write(head + ");" + body)
EDIT
else
  cp "$netlist" in/net.v
fi

gatesyn ref --top rsmp -D RSMP_LANES=${RSMP_LANES:-4} "${remove[@]}" \
  --lib "${libs[0]}" --lib "${libs[1]}" --lib "${libs[2]}" \
  --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1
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

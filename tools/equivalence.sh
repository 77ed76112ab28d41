#!/bin/bash
# Equivalence of the final netlist with the RTL
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 4 ]; then
  echo "equivalence: FAIL usage: $0 FOLDER SYNTH_FOLDER NETLIST [SPARE_REPORT]"
  exit 2
fi
folder=$1
synth=$2
netlist=$3
spares=${4:-}
if [ -n "${spares}" ] && [ ! -s "${spares}" ]; then
  echo "equivalence: FAIL cannot read ${spares}"
  exit 2
fi
for input in "${synth}/reference.v" "${synth}/reference.v.boxes" "${synth}/match_finder.v" "${synth}/stages/hints.lec" "${netlist}"; do
  if [ ! -s "${input}" ]; then
    echo "equivalence: FAIL cannot read ${input}"
    exit 2
  fi
done

# Copy the inputs one folder below a real working folder
# eqcheck refuses a path through a symbolic link and inputs in its own working folder.
mkdir -p "${folder}"
work=$(realpath "${folder}")
rm -rf "${work}/in" "${work}"/*.yaml "${work}"/*.log "${work}"/*.json
mkdir -p "${work}/in"
cp "${synth}/reference.v" "${synth}/reference.v.boxes" "${work}/in/"
cp "${synth}/match_finder.v" "${work}/in/synthesized.v"
# Name the used spare flip-flops and leave the free ones out of the final netlist
# Each spare flip-flop that a change used takes its register's name, as the change's report pairs them, so that
# the netlists can be compared register by register. The free ones have no partner in the synthesized netlist
# and their data is tied, so each is bypassed in its scan chain, which the scan enable held at 0 never selects.
python3 - "${netlist}" "${work}/in/final.v" "${spares}" "${synth}/match_finder.v" <<'SPARES'
import re
import sys
text = open(sys.argv[1]).read()
if sys.argv[3]:
    synthesized = open(sys.argv[4]).read()
    lines = open(sys.argv[3]).read().split("# registers on spare flip-flops")
    if len(lines) != 2:
        sys.exit(f"equivalence: FAIL {sys.argv[3]} has no section of registers on spare flip-flops")
    renamed = 0
    for line in lines[1].splitlines()[1:]:
        if line.startswith("#"):
            break
        if not line.strip():
            continue
        spare, register = line.split()[:2]
        if "\\" + register + " " not in synthesized:
            sys.exit(f"equivalence: FAIL the synthesized netlist has no register {register}")
        count = len(re.findall(r"\b" + re.escape(spare) + r"\s*\(", text))
        if count != 1:
            sys.exit(f"equivalence: FAIL the final netlist has {count} cells named {spare}")
        text = re.sub(r"\b" + re.escape(spare) + r"(\s*\()", lambda m: "\\" + register + " " + m.group(1), text)
        renamed += 1
    print(f"equivalence: {renamed} spare flip-flops named after the registers they hold")
cell = re.compile(r"^\s*sg13g2_sdf\w+\s+spare_\w+\s*\(([^;]*)\);\n", re.M)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
# Take one spare at a time and search again, because bypassing one renames the scan input of the next.
count = 0
while True:
    for match in cell.finditer(text):
        pins = dict(pin.findall(match.group(1)))
        if re.fullmatch(r"spare_\w+_tie_\w+", pins.get("D", "")):
            break
    else:
        break
    text = text[:match.start()] + text[match.end():]
    text = text.replace("(" + pins["Q"] + ")", "(" + pins["SCD"] + ")")
    count += 1
open(sys.argv[2], "w").write(text)
print(f"equivalence: {count} free spare flip-flops bypassed in the final netlist")
SPARES
cp -r "${synth}/stages" "${work}/in/stages"
cd "${work}"

libraries="'${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
  libraries="${libraries}, '${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# Write the two jobs
# The RTL is proved against the synthesized netlist with the stages of synthesis as hints, and that netlist
# against the final one register by register, since layout keeps every register name. Scan is held off, and
# glitches on the two clocks are not looked for.
cat > rtl_to_synthesized.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synthesized.v', 'in/reference.v.boxes']
verilog_design1_top: 'match_finder'
verilog_design2_top: 'match_finder'
liberty_files: [${libraries}]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'rtl_to_synthesized.json'
log_file: 'rtl_to_synthesized.log'
EOF
cat > synthesized_to_final.yaml <<EOF
input_paths:
  - ['in/synthesized.v', 'in/reference.v.boxes']
  - ['in/final.v', 'in/reference.v.boxes']
verilog_design1_top: 'match_finder'
verilog_design2_top: 'match_finder'
liberty_files: [${libraries}]
registers: paired
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 900
threads: ${THREADS:-4}
report_json: 'synthesized_to_final.json'
log_file: 'synthesized_to_final.log'
EOF

# Run both, and pass only on exit 0
status=0
for job in rtl_to_synthesized synthesized_to_final; do
  echo "equivalence: ${job}"
  set +e
  "${EQUIV_TOOL:-eqcheck}" --config "${job}.yaml" > "${job}.out" 2>&1
  code=$?
  set -e
  grep -o 'Verdict: .*' "${job}.out" | cut -c1-240 | sed 's/^/equivalence: /' || true
  if [ "${code}" -ne 0 ]; then
    echo "equivalence: FAIL ${job} ended with exit ${code}"
    status=1
  fi
done
if [ "${status}" -eq 0 ]; then
  echo "equivalence: the final netlist is equal to the RTL"
fi
exit "${status}"

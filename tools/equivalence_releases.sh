#!/bin/bash
# Equivalence of two releases
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "releases: FAIL usage: $0 FOLDER GOLDEN_COMMIT CANDIDATE_COMMIT"
  exit 2
fi
root=$(pwd)
mkdir -p "$1"
work=$(realpath "$1")
golden=$2
candidate=$3

# Synthesize each release from git
# Each release is read with its own RTL, design file and constraints, and synthesized by today's script, which
# keeps every register under its RTL name.
for release in "${golden}" "${candidate}"; do
  rm -rf "${work:?}/${release}"
  mkdir -p "${work}/${release}/src" "${work}/${release}/synth"
  git -C "${root}" archive "${release}" rtl design.json constraints | tar -x -C "${work}/${release}/src"
  echo "releases: synthesizing ${release}"
  (
    cd "${work}/${release}/src"
    top=$(python3 -c "import json; print(json.load(open('design.json'))['top'])")
    files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
    includes=$(python3 -c "import json; print(' '.join(json.load(open('design.json')).get('inc') or []))")
    SYNTH_TOP=${top} SYNTH_FILES=${files} SYNTH_INCLUDES=${includes} \
    SYNTH_SDC=constraints/flow.sdc SYNTH_OUTPUT="${work}/${release}/synth/" SYNTH_THREADS="${THREADS:-4}" \
    "${SYNTH_TOOL:-gatesyn}" "${root}/tools/synth.tcl" > "${work}/${release}/synth.log" 2>&1
  ) || { tail -20 "${work}/${release}/synth.log"; echo "releases: FAIL synthesis of ${release}"; exit 2; }
  grep -E "^cells|^registers" "${work}/${release}/synth.log" | sed "s/^/releases: ${release} /"
done

# Give the candidate's input entries the golden's names
# Release 1.1 holds the four 70-bit entries of the input buffer as one packed vector (entry[107]), release 1.0
# as an array (entry[1][37]). The power-up values of unreset registers are coupled by name alone, so the
# candidate's bits are renamed to entry[bit / 70][bit % 70].
rm -rf "${work}/boxes" "${work}/held"
mkdir -p "${work}/boxes/in" "${work}/held/in"
cp "${work}/${golden}/synth/match_finder.v" "${work}/boxes/in/golden.v"
cp "${work}/${golden}/synth/reference.v.boxes" "${work}/boxes/in/reference.v.boxes"
cp "${work}/${golden}/synth/reference.v.boxes" "${work}/held/in/reference.v.boxes"
rename='s/\\u_stream_in\.entry\[(\d+)\](?=[ \$])/sprintf("\\u_stream_in.entry[%d][%d]", int($1 \/ 70), $1 % 70)/ge'
perl -pe "${rename}" "${work}/${candidate}/synth/match_finder.v" > "${work}/boxes/in/candidate.v"

# Check that the entries now pair one to one
entries() { grep -o 'u_stream_in\.entry\[[^ ]*' "$1" | sed 's/\$.*//' | sort -u; }
if ! cmp -s <(entries "${work}/boxes/in/golden.v") <(entries "${work}/boxes/in/candidate.v"); then
  echo "releases: FAIL the input entries of ${candidate} do not pair with those of ${golden}"
  exit 2
fi
echo "releases: $(entries "${work}/boxes/in/candidate.v" | wc -l) input entry bits paired by name"

# Hold the SRAM outputs between reads in a second copy of both netlists
for design in golden candidate; do
  python3 "${root}/tools/hold_macro_outputs.py" "${work}/boxes/in/${design}.v" "${work}/held/in/${design}.v" \
    | sed "s/^hold:/releases: ${design}/"
done

libraries="'${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
  libraries="${libraries}, '${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# Write one job for each copy
# Both designs start from the reset, in function mode. Registers that no reset sets power up alike or
# opposite in registers of the same name (unset_registers: coupled), which wants free registers and
# golden_x: free.
for job in boxes held; do
  cat > "${work}/${job}/job.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/reference.v.boxes']
  - ['in/candidate.v', 'in/reference.v.boxes']
verilog_design1_top: 'match_finder'
verilog_design2_top: 'match_finder'
liberty_files: [${libraries}]
mode: reset
golden_x: free
reset: {rst_n: 0, preset_n: 0}
reset_cycles: 4
unset_registers: coupled
clock: ['clk', 'pclk']
control_rule: off
crossings: best_effort
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: ${EQUIV_WALL_S:-2400}
threads: ${THREADS:-4}
report_json: 'job.json'
log_file: 'job.log'
trace_vcd: 'difference.vcd'
EOF
done

# Run both, and pass only on exit 0
status=0
for job in boxes held; do
  echo "releases: ${job} job started $(date +%H:%M:%S)"
  cd "${work}/${job}"
  set +e
  "${EQUIV_TOOL:-eqcheck}" --config job.yaml > run.out 2>&1
  code=$?
  set -e
  grep -o 'Verdict: .*' run.out | cut -c1-300 | sed "s/^/releases: ${job} /" || true
  grep -o 'Found difference for PO: .*' run.out | sed "s/^/releases: ${job} /" || true
  if [ "${code}" -ne 0 ]; then
    echo "releases: FAIL ${job} ended with exit ${code} at $(date +%H:%M:%S)"
    status=1
  fi
done
if [ "${status}" -eq 0 ]; then
  echo "releases: ${candidate} is equal to ${golden}"
fi
exit "${status}"

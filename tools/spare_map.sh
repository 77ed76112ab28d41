#!/bin/bash
# Mapping of an ECO patch onto spare cell types
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "spare_map: FAIL usage: $0 PATCH.v CELLS OUTPUT.v"
  exit 2
fi
patch=$1
cells=$2
output=$3
library="${FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for input in "${patch}" "${cells}" "${library}"; do
  if [ ! -s "${input}" ]; then
    echo "spare_map: FAIL cannot read ${input}"
    exit 2
  fi
done

# Bar every cell type that the spares lack
barred=()
for cell in $(sed -n 's/^ *cell *( *"\{0,1\}\(sg13g2_[a-z0-9_]*\).*/\1/p' "${library}"); do
  grep -qx "${cell}" "${cells}" || barred+=(--dont-use "${cell}")
done

# Build for area, since no path is timed in the patch alone
log="${output%.v}.log"
if ! gatesyn --top eco_patch --lib "${library}" --lef "${FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" \
    "${barred[@]}" --tie-cells sg13g2_tielo L_LO sg13g2_tiehi L_HI --no-port-buffers ${SPARE_MAP_SDC:+--sdc $SPARE_MAP_SDC} -o "${output}" "${patch}" > "${log}" 2>&1; then
  tail -20 "${log}"
  echo "spare_map: FAIL synthesis of ${patch}"
  exit 1
fi
if grep -q "OUT-012" "${log}"; then
  grep "OUT-012" "${log}"
  echo "spare_map: FAIL the mapped patch holds cell types that the spares lack"
  exit 1
fi
echo "spare_map: $(grep -c '^ *sg13g2_' "${output}") cells in ${output}"

# Match finder GDS merge

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
macros = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]

# Read the DEF with the kit's layer map
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = platform + "/sg13g2.map"
lefdef.read_lef_with_def = False
lefdef.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"] + \
    [f"{kit}/sg13g2_sram/lef/{macro}.lef" for macro in macros]
lefdef.macro_layout_files = [platform + "/gds/sg13g2_stdcell.gds"] + \
    [f"{kit}/sg13g2_sram/gds/{macro}.gds" for macro in macros]
print(f"gds: reading {DEF}")
layout = pya.Layout()
layout.read(DEF, options)

# Check that every cell has its layout
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("RM_IHPSG13_2P_BITKIT")]
if empty:
    print(f"gds: FAIL {len(empty)} cells without layout, such as {empty[:5]}")
    raise SystemExit(1)

layout.write(GDS)
print(f"gds: wrote {GDS} with {layout.cells()} cells")

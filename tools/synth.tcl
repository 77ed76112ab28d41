# Match finder synthesis

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set output $::env(SYNTH_OUTPUT)
puts "synth: $::env(SYNTH_TOP) into $output"

# Read the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the wires and sizes of the process
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count $::env(SYNTH_THREADS)

# Bar cells that the flow adds or that layout can't use
# Scan flip-flops come in by the swap after the floorplan, and delay cells only by hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2}

# Keep registers as written
# The register check of sign-off pairs registers by name and value, so none may be joined or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the modules that ECO 1 changes as modules of their own
# The layout's netlist step then finds their inputs and outputs as nets of the base, and the threshold's bits as
# tie cells. Merged into the search loop and the refusal counts, they had no nets of their own, and the step
# rebuilt 134 to 228 gates for ECO 1.
set_keep_hierarchy -in_place {mf_search_priority mf_forced_slot_threshold}

read_rtl -top $::env(SYNTH_TOP) {*}[lmap dir $::env(SYNTH_INCLUDES) {list -include $dir}] {*}$::env(SYNTH_FILES)

# Read the layout constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the clock gates
# An enable that synthesis finds always true would otherwise lose its gate.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Keep the inner stages and the RTL as a reference for the equivalence check
# A revision is built as the synthesis before it where its logic is the same, so that the layout's netlist step
# finds the old cells again. Built afresh, ECO 1 moved the scrubber's code checks, and the step took 228 cells.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    if {![file readable $::env(SYNTH_LIKE)]} { error "synth: cannot read $::env(SYNTH_LIKE)" }
    set like_options [list -like $::env(SYNTH_LIKE)]
    puts "synth: built like $::env(SYNTH_LIKE)"
}
synthesize -effort medium -stages $output/stages {*}$like_options
report_results
report_choices > $output/choices.txt
write_reference -findings $output/reference.findings $output/reference.v

write_netlist -flat $output/$::env(SYNTH_TOP).v
report_cell_usage -flat > $output/cells.rpt
report_design_area > $output/area.rpt
report_checks -path_count 20 -format end > $output/ends.rpt
report_checks -path_count 5 > $output/paths.rpt
puts "synth: done"

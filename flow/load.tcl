# Design loading for every stage

source [file join [file dirname [info script]] settings.tcl]
set output $::env(FLOW_OUTPUT)
file mkdir $::env(FLOW_REPORTS)

# Read libraries
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters { read_lef $kit/sg13g2_sram/lef/$macro.lef }
if {[info exists ::env(FLOW_CORNERS)]} {
    # Read both corners, so that repair sees setup at the slow one and hold at the fast one.
    define_corners {*}$::env(FLOW_CORNERS)
    foreach name $::env(FLOW_CORNERS) {
        lassign [dict get $corners $name] cell_corner macro_corner
        read_liberty -corner $name $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib
        foreach macro $macro_masters { read_liberty -corner $name $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib }
    }
} else {
    read_liberty $cell_lib_dir/sg13g2_stdcell_$corner.lib
    foreach macro $macro_masters { read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib }
}

# Read the netlist or the previous stage
if {[info exists ::env(FLOW_INPUT_DB)]} {
    puts "flow: reading $::env(FLOW_INPUT_DB)"
    read_db $::env(FLOW_INPUT_DB)
} else {
    puts "flow: reading $::env(FLOW_NETLIST)"
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_TOP)
}
set block [ord::get_db_block]

# Read constraints and wire values
if {[info exists ::env(FLOW_CLOCK_TREE)]} {
    # Port budgets count from the tree's mean arrival once it stands.
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

proc save_stage {name} {
    puts "flow: writing $::output/$name.odb and .def"
    write_db $::output/$name.odb
    write_def $::output/$name.def
}

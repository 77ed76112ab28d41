# Port timing of the block or of its model

source flow/settings.tcl
set view_corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set side $::env(VIEW_SIDE)
set reports $::env(VIEW_REPORTS)
file mkdir $reports

# Read the libraries of one corner
set view_libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C}
                    fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $view_libraries $view_corner] cell_corner macro_corner
read_liberty $cell_lib_dir/sg13g2_stdcell_$cell_corner.lib

# Read the routed netlist and its parasitics, as sign-off does
if {$side eq "block"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach macro $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib
    }
    read_verilog $views/match_finder.v
    link_design match_finder
    read_spef $views/match_finder_$view_corner.spef
}

# Read the model as one cell of a wrapper
if {$side eq "model"} {
    read_liberty $views/match_finder_$view_corner.lib
    read_verilog $reports/wrapper.v
    link_design match_finder_wrapper
}

# Constrain the ports
set ::clock_tree_built 1
read_sdc constraints/func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Report the worst path of each arc
set arcs {
    s_tdata_setup max -from {s_tdata[*]}
    s_tdata_hold  min -from {s_tdata[*]}
    pwdata_setup  max -from {pwdata[*]}
    pwdata_hold   min -from {pwdata[*]}
    m_tdata_max   max -to   {m_tdata[*]}
    m_tdata_min   min -to   {m_tdata[*]}
    prdata_max    max -to   {prdata[*]}
    prdata_min    min -to   {prdata[*]}
}
foreach {arc path_delay direction ports} $arcs {
    set report $reports/${side}_${view_corner}_$arc.rpt
    report_checks -path_delay $path_delay $direction [get_ports $ports] -format full_clock_expanded -digits 4 > $report
    puts "views_timing: $side $view_corner $arc"
}

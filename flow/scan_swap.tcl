# Scan flip-flop swap

source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: port scan_en has no net" }

# Swap each flip-flop for its scan twin
# A new instance takes over every pin by name, then the old one goes and the new one takes its name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set scan_master [$db findMaster [dict get $scan_swap $name]]
    set old_name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${old_name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $old_name
    incr swapped
}
puts "flow: $swapped flip-flops swapped to scan flip-flops"

# Count what stays without scan
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
        puts "flow: no scan twin for [$inst getName] ([$master getName])"
        incr plain
    }
}
if {$plain} { error "scan_swap: $plain sequential cells have no scan twin" }

save_stage 2_scan_swap

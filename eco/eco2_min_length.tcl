# Minimum match length edit

# Read where the match flag is made
# The script of the same name finds the flag by its function, because synthesis gives its net no lasting name.
source $::env(FLOW_ECO_FLAG)

proc plain_name {name} { string map {\\ ""} $name }

set registers {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp {^u_selector\.(token_\w+(\[\d+\])?)\$} $name -> register]} { dict set registers $register $inst }
}

proc register_net {name} {
    if {![dict exists $::registers $name]} { error "eco2_min_length: no register u_selector.$name" }
    return [[[dict get $::registers $name] findITerm Q] getNet]
}

# Add a gate named after its output
# The cell takes the suffix _gate, since sign-off's netlist reader refuses a cell and a net of one name.
proc add_gate {master name pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_gate]
    dict for {pin net} $pins {
        if {[llength $net] == 1 && [string match eco2_* $net]} {
            set found [$::block findNet $net]
            if {$found eq "NULL"} { set found [odb::dbNet_create $::block $net] }
            set net $found
        }
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_gates $inst
    return $inst
}

# Cut the flag from its driver
set driver NULL
foreach inst [$block getInsts] {
    if {[plain_name [$inst getName]] eq $match_flag_driver} { set driver $inst }
}
if {$driver eq "NULL"} { error "eco2_min_length: no driver $match_flag_driver" }
set flag_pin [$driver findITerm $match_flag_pin]
set flag_net [$flag_pin getNet]
$flag_pin disconnect
$flag_pin connect [odb::dbNet_create $block eco2_match_flag_start]

# Keep the flag only where the match is not exactly 4 bytes at more than 4096 back
# The distance is over 4096 when bit 12 and some lower bit are set.
set eco_gates {}
for {set group 0} {$group < 3} {incr group} {
    set pins [dict create Y eco2_low_$group]
    foreach pin {A B C D} bit [lmap k {0 1 2 3} { expr {4 * $group + $k} }] {
        dict set pins $pin [register_net "token_distance\[$bit\]"]
    }
    add_gate sg13g2_nor4_1 eco2_low_$group $pins
}
add_gate sg13g2_nand3_1 eco2_low_set {A eco2_low_0 B eco2_low_1 C eco2_low_2 Y eco2_low_set}
add_gate sg13g2_inv_1 eco2_length_2_n [list A [register_net "token_length\[2\]"] Y eco2_length_2_n]
add_gate sg13g2_nor4_1 eco2_length_4 [list A [register_net "token_length\[3\]"] B eco2_length_2_n \
    C [register_net "token_length\[1\]"] D [register_net "token_length\[0\]"] Y eco2_length_4]
add_gate sg13g2_nand4_1 eco2_keep [list A [register_net token_start] B [register_net "token_distance\[12\]"] \
    C eco2_low_set D eco2_length_4 Y eco2_keep]

# Gate the flag in its own polarity
if {$match_flag_inverted} {
    add_gate sg13g2_nand2b_1 eco2_match_flag [list A_N eco2_match_flag_start B eco2_keep Y $flag_net]
} else {
    add_gate sg13g2_and2_1 eco2_match_flag [list A eco2_match_flag_start B eco2_keep X $flag_net]
}

# Start each gate at its driver's place
lassign [$driver getLocation] x y
foreach inst $eco_gates {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "flow: [llength $eco_gates] gates added at the match flag ($match_flag_driver)"

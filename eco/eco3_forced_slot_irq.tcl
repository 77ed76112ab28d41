# Forced-slot interrupt edit

proc plain_name {name} { string map {\\ ""} $name }

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { dict set registers [plain_name [$inst getName]] $inst }
}

proc register {pattern} {
    set found [lsearch -all -inline -regexp [dict keys $::registers] $pattern]
    if {[llength $found] != 1} { error "eco3_forced_slot_irq: [llength $found] registers match $pattern" }
    return [dict get $::registers [lindex $found 0]]
}

proc register_pin {pattern pin} { [[register $pattern] findITerm $pin] getNet }

# Take an input port behind its input buffer
proc input_net {port} {
    foreach bterm [$::block getBTerms] {
        if {[plain_name [$bterm getName]] ne $port} continue
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            return [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
        return $net
    }
    error "eco3_forced_slot_irq: no port $port"
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# Add a cell
# A gate takes the suffix _gate, since sign-off's netlist reader refuses a cell and a net of one name.
set eco_cells {}
proc add_cell {master name pins} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    dict for {pin net} $pins {
        if {[llength $net] == 1 && ([string match eco3_* $net] || [string match u_regs.* $net])} { set net [eco_net $net] }
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}
proc add_gate {master name pins} { add_cell $master ${name}_gate $pins }

# Add the registers of bit 8
# Each takes the clock leaf and reset of its bit-0 twin. The scan pins stay open, since the spare that takes it
# is already in a chain.
set handshake u_regs.u_event_handshake
set clk_twin "^u_regs\\.u_event_handshake\\.pending\\\[0\\\]\\$"
set pclk_twin "^u_regs\\.u_event_handshake\\.g_bit\\\[0\\\]\\.u_request_sync\\.stage1\\$"
set status_twin "^u_regs\\.irq_status\\\[0\\\]\\$"
proc add_register {name twin data} {
    set output [string map {$_DFF_PP0_ ""} $name]
    add_cell sg13g2_sdfrbpq_1 $name [list CLK [register_pin $twin CLK] RESET_B [register_pin $twin RESET_B] D $data Q $output]
    return $output
}
set pending [add_register "$handshake.pending\[8\]\$_DFF_PP0_" $clk_twin eco3_pending_next]
set toggle [add_register "$handshake.request_toggle\[8\]\$_DFF_PP0_" $clk_twin eco3_toggle_next]
set request_seen "$handshake.request_seen\[8\]"
set acknowledge_1 [add_register "$handshake.g_bit\[8\].u_acknowledge_sync.stage1\$_DFF_PP0_" $clk_twin $request_seen]
set acknowledge_2 [add_register "$handshake.g_bit\[8\].u_acknowledge_sync.stage2\$_DFF_PP0_" $clk_twin $acknowledge_1]
set request_1 [add_register "$handshake.g_bit\[8\].u_request_sync.stage1\$_DFF_PP0_" $pclk_twin eco3_request_1_next]
set request_2 [add_register "$handshake.g_bit\[8\].u_request_sync.stage2\$_DFF_PP0_" $pclk_twin eco3_request_2_next]
add_register "$handshake.request_seen\[8\]\$_DFF_PP0_" $pclk_twin eco3_seen_next
set event [add_register "$handshake.destination_event\[8\]\$_DFF_PP0_" $pclk_twin eco3_event_next]
set status [add_register "u_regs.irq_status\[8\]\$_DFF_PP0_" $status_twin eco3_status_next]
set enable [add_register "u_regs.irq_enable\[8\]\$_DFF_PP0_" $status_twin eco3_enable_next]

# Send one toggle at a time
# A slot that comes while a toggle waits for its acknowledge is merged into the next one.
add_gate sg13g2_xnor2_1 eco3_idle [list A $toggle B $acknowledge_2 Y eco3_idle]
add_gate sg13g2_or2_1 eco3_want [list A $pending B [register_pin {^u_scrubber\.forced_slot\$} Q] X eco3_want]
add_gate sg13g2_and2_1 eco3_send [list A eco3_idle B eco3_want X eco3_send]
add_gate sg13g2_inv_1 eco3_send_n [list A eco3_send Y eco3_send_n]
add_gate sg13g2_and2_1 eco3_pending_next [list A eco3_want B eco3_send_n X eco3_pending_next]
add_gate sg13g2_xor2_1 eco3_toggle_next [list A $toggle B eco3_send X eco3_toggle_next]

# Turn the toggle into an event
add_gate sg13g2_xor2_1 eco3_event [list A $request_2 B $request_seen X eco3_event]

# Clear the pclk half at a pclk edge while the clk reset is held, as bits 0 to 7
set link_clear [register_pin {^u_regs\.u_link_clear_pclk\.stage2\$} Q]
foreach {name data} [list eco3_request_1_next $toggle eco3_request_2_next $request_1 eco3_seen_next $request_2 \
                         eco3_event_next eco3_event] {
    add_gate sg13g2_and2_1 $name [list A $data B $link_clear X $name]
}

# Decode the interrupt words
# IRQ_STATUS is word 0x14 and IRQ_ENABLE word 0x15, so paddr[11:7] and [1:0] are 0 and [6:3] is 1010.
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 pwdata8} {
    if {$bit eq "pwdata8"} {
        set pwdata8 [input_net "pwdata\[8\]"]
    } else {
        set paddr($bit) [input_net "paddr\[$bit\]"]
    }
}
add_gate sg13g2_nor4_1 eco3_high_zero [list A $paddr(11) B $paddr(10) C $paddr(9) D $paddr(8) Y eco3_high_zero]
add_gate sg13g2_nor4_1 eco3_low_zero [list A $paddr(7) B $paddr(5) C $paddr(3) D $paddr(1) Y eco3_low_zero]
add_gate sg13g2_inv_1 eco3_bit0_zero [list A $paddr(0) Y eco3_bit0_zero]
add_gate sg13g2_and4_1 eco3_ones [list A $paddr(6) B $paddr(4) C eco3_high_zero D eco3_low_zero X eco3_ones]
add_gate sg13g2_and2_1 eco3_irq_word [list A eco3_ones B eco3_bit0_zero X eco3_irq_word]

# Write the status and enable bits
# The write completes in the access phase with pready high, as for bits 0 to 7.
set ready [register_pin {^u_regs\.pready_q\$} Q]
add_gate sg13g2_and4_1 eco3_access [list A [input_net psel] B [input_net penable] C [input_net pwrite] D $ready X eco3_access]
add_gate sg13g2_and2_1 eco3_irq_write [list A eco3_access B eco3_irq_word X eco3_irq_write]
add_gate sg13g2_inv_1 eco3_status_word [list A $paddr(2) Y eco3_status_word]
add_gate sg13g2_and3_1 eco3_clear [list A eco3_irq_write B eco3_status_word C $pwdata8 X eco3_clear]
add_gate sg13g2_inv_1 eco3_clear_n [list A eco3_clear Y eco3_clear_n]
add_gate sg13g2_and2_1 eco3_status_kept [list A $status B eco3_clear_n X eco3_status_kept]
add_gate sg13g2_or2_1 eco3_status_next [list A eco3_status_kept B $event X eco3_status_next]
add_gate sg13g2_and2_1 eco3_enable_write [list A eco3_irq_write B $paddr(2) X eco3_enable_write]
add_gate sg13g2_mux2_1 eco3_enable_next [list A0 $enable A1 $pwdata8 S eco3_enable_write X eco3_enable_next]

# Raise irq on the new bit
set irq_data [[register {^u_regs\.irq_q\$} ] findITerm D]
set irq_old [$irq_data getNet]
$irq_data disconnect
$irq_data connect [eco_net eco3_irq_next]
add_gate sg13g2_and2_1 eco3_irq_bit [list A eco3_status_next B eco3_enable_next X eco3_irq_bit]
add_gate sg13g2_or2_1 eco3_irq_next [list A $irq_old B eco3_irq_bit X eco3_irq_next]

# Return the bit on a read
# An interrupt word is read in the cycle that accepts the access. A clk access whose completion is registered in
# that cycle takes the read data, as in the RTL, although no state of the access logic lets both happen at once.
set read_data [[register {^u_regs\.prdata_q\[8\]\$} ] findITerm D]
set read_old [$read_data getNet]
$read_data disconnect
$read_data connect [eco_net eco3_read_next]
add_gate sg13g2_nor3_1 eco3_idle_link [list A [register_pin {^u_regs\.access_pending\$} Q] B $ready C [input_net pwrite] Y eco3_idle_link]
add_gate sg13g2_inv_1 eco3_reply_free [list A [register_pin {^u_regs\.access_done\$} Q] Y eco3_reply_free]
add_gate sg13g2_and4_1 eco3_irq_read [list A [input_net psel] B eco3_idle_link C eco3_irq_word D eco3_reply_free X eco3_irq_read]
add_gate sg13g2_mux2_1 eco3_read_select [list A0 $status A1 $enable S $paddr(2) X eco3_read_select]
add_gate sg13g2_and2_1 eco3_read_bit [list A eco3_irq_read B eco3_read_select X eco3_read_bit]
add_gate sg13g2_or2_1 eco3_read_next [list A $read_old B eco3_read_bit X eco3_read_next]

# Start each cell at the register file
lassign [[register $status_twin] getLocation] x y
foreach inst $eco_cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts "flow: [llength $eco_cells] cells added at the interrupt registers"

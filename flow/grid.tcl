# Match finder power grid

source [file join [file dirname [info script]] load.tcl]

# Connect supplies
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on Metal1 drop straight to the TopMetal1 straps, which carry the block pins. Metal5 stays out of the
# core grid because straps parallel to the rails would cover them and cut their vias. TopMetal2 is the chip's.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the macro grid
# Metal5 straps cross the SRAMs' upright Metal4 supply pins.
define_pdn_grid -macro -name sram -cells $macro_masters -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid

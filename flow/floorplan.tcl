# Match finder floorplan

source [file join [file dirname [info script]] load.tcl]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} { expr {$value / double($::dbu)} }

# Measure cells and macros
# Starting utilization counts each flip-flop as the scan flip-flop that the swap will make of it.
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
        set scan_master [$db findMaster [dict get $scan_swap [$master getName]]]
        set scan_extra [expr {$scan_extra + ([$scan_master getWidth] - [$master getWidth]) * [microns [$master getHeight]] / $dbu}]
    }
}
set cell_area [expr {$cell_area + $scan_extra}]
puts [format "flow: cells %.0f um2 with %.0f um2 for scan, macros %.0f um2" $cell_area $scan_extra $macro_area]

# Size the die
# The die is 1.6 times as wide as it is high, and the core holds cells and macros at the starting utilization.
# The height snaps to whole rows and the width follows it, so the ratio holds to the manufacturing grid.
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set margin $core_margin
set a $aspect_ratio
set b [expr {-2.0 * $margin * ($a + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
foreach lib [$db getLibs] { if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] } }
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_height [expr {ceil(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set grid [expr {[[$db getTech] getManufacturingGrid] / double($dbu)}]
set die_width [expr {round($a * $die_height / $grid) * $grid}]
set core_width [expr {$die_width - 2.0 * $margin}]

puts [format "flow: starting utilization gives a die of %.2f x %.2f um (%.3f mm2)" $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}]]

# Keep the frozen outline
# The chip reserves the outline of the first release, so a revision with fewer cells keeps it.
if {[info exists frozen_die]} {
    lassign $frozen_die die_width die_height
    set core_height [expr {$die_height - 2.0 * $margin}]
    set core_width [expr {$die_width - 2.0 * $margin}]
}
puts [format "flow: die %.2f x %.2f um (%.3f:1, %.3f mm2), core %.2f x %.2f um, starting utilization %.1f%%" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}] $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
if {$die_width * $die_height > $max_die_area} {
    error "floorplan: die of [expr {$die_width * $die_height / 1e6}] mm2 exceeds [expr {$max_die_area / 1e6}] mm2"
}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] -site $site

# Read back the core, whose rows snap to the site grid
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Find the macros
set hash_banks {}
set window_banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    # Match on the name without the escapes of the netlist.
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $hash_pattern $name -> bank] && [[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        dict set hash_banks $bank [$inst getName]
    } elseif {[regexp $window_pattern $name -> bank part]} {
        dict set window_banks $bank $part [$inst getName]
    } else {
        error "floorplan: macro $name is neither a hash bank nor a window bank"
    }
}
if {[dict size $hash_banks] != 8} { error "floorplan: found [dict size $hash_banks] hash banks, not 8" }
foreach bank {0 1} {
    if {![dict exists $window_banks $bank] || [dict size [dict get $window_banks $bank]] != 3} {
        error "floorplan: window bank $bank lacks a macro ($window_banks)"
    }
}
puts "flow: found 8 hash banks and 2 window banks"

# Measure the hash rows
# Macros in a row step by whole sites, so a row spans a little more than its macros and gaps.
proc row_steps {widths} { lmap width $widths { expr {ceil(($width + $::macro_gap) / $::site_width) * $::site_width} } }
proc row_span {widths} { expr {[tcl::mathop::+ {*}[lrange [row_steps $widths] 0 end-1]] + [lindex $widths end]} }
set large [$db findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set hash_row_width [row_span [lrepeat 4 [microns [$large getWidth]]]]

# Share the height between channels
set macro_height [microns [$large getHeight]]
set free_height [expr {$core_height - 4.0 * $macro_height}]
set share_total [tcl::mathop::+ {*}$channel_shares]
set channels [lmap share $channel_shares { expr {$free_height * $share / $share_total} }]
set west_strip [expr {$core_width - $hash_row_width}]
puts [format "flow: channels %.1f %.1f %.1f um, west strip %.1f um" {*}$channels $west_strip]
foreach width $channels name {north search south} {
    if {$width < $min_channel} { error [format "floorplan: %s channel of %.1f um is under %.0f um; redraw the floorplan" $name $width $min_channel] }
}

# Place the macro rows from north to south
# Window rows snap to the placement rows and macros to the sites, so that rows cut cleanly beside them.
proc snap {value step origin} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }

set north_hash_y [expr {$core_top - $macro_height}]
set north_window_y [snap [expr {$north_hash_y - [lindex $channels 0] - $macro_height}] $row_height $core_bottom]
set south_window_y [snap [expr {$core_bottom + $macro_height + [lindex $channels 2]}] $row_height $core_bottom]
set south_hash_y $core_bottom

proc place_row {names y orientation} {
    set widths [lmap name $names { microns [[[$::block findInst $name] getMaster] getWidth] }]
    set x [snap [expr {$::core_right - [row_span $widths]}] $::site_width $::core_left]
    foreach name $names step [row_steps $widths] {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        set x [expr {$x + $step}]
    }
}
place_row [lmap bank {0 1 2 3} { dict get $hash_banks $bank }] $north_hash_y R0
place_row [lmap part {data_lo check data_hi} { dict get $window_banks 0 $part }] $north_window_y R0
place_row [lmap part {data_lo check data_hi} { dict get $window_banks 1 $part }] $south_window_y MX
place_row [lmap bank {4 5 6 7} { dict get $hash_banks $bank }] $south_hash_y MX
puts "flow: placed 14 macros"

# Cut rows under the macros and their halos
# The kit has no tap or end cap cells, so the rows only need cutting.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins by edge
proc port_names {patterns} { lmap port [get_ports $patterns] { get_full_name $port } }
set search_low [expr {$south_window_y + $macro_height + $macro_halo}]
set search_high [expr {$north_window_y - $macro_halo}]
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$search_low-$search_high
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:0-[expr {$core_left + $west_strip - $macro_halo}]
# The south pins share the west strip, about 100 um wide, so pins stand one track apart.
# A revision that the chip takes in place of a release keeps that release's pins, which are read from a file.
if {[info exists frozen_pins]} {
    source [file join [file dirname [info script]] $frozen_pins]
    puts "flow: [llength [$block getBTerms]] pins, signal pins as in [file tail $frozen_pins]"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 \
        -min_distance 1 -min_distance_in_tracks
}

save_stage 1_floorplan

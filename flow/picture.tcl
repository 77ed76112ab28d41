# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read the layout
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macro_masters { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $::env(PICTURE_DEF)
puts "picture: $::env(PICTURE_DEF)"

# Show cells and macros without the grid
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the spare cells
select -type Inst -name spare_* -highlight 0
set picture [file normalize $::env(PICTURE)]
file delete -force $picture
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }] -width 1200 $picture
if {![file exists $picture]} {
    puts "picture: FAIL no image written to $picture"
    exit 1
}
puts "picture: wrote $picture"
exit

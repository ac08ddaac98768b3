read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal2" visible true
gui::set_display_controls "Misc/Instances/names" visible true
gui::set_display_controls "Instances/StdCells/*" visible true

# Offscreen, the first image of a session comes out blank, so the picture is saved twice.
save_image -resolution 10.0 $::env(PICTURE)
set die [[ord::get_db_block] getDieArea]
set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
gui::fit
save_image -width 2000 -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] $::env(PICTURE)

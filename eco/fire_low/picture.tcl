read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# CHANGED NETS
# Only the touched nets' wires are drawn, in the highlight colour, over the
# cells of the strip between the fire flops and the reply registers.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
set nets [open $::env(NETS)]
while {[gets $nets name] >= 0} {
  if {[string match spare_* $name] || $name eq ""} {
    continue
  }
  select -type Net -name [string map {\\ {}} $name] -highlight 0
}
close $nets
gui::set_display_controls "Nets/*" visible false

# Offscreen, the first image of a session comes out blank, so the picture is saved twice.
save_image -resolution 10.0 $::env(PICTURE)
gui::fit
save_image -width 2400 -area {1700 0 3300 330} $::env(PICTURE)

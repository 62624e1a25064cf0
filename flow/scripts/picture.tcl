# PICTURE OF A LEVEL
# The cells, macros and the wires of one routing layer without the supply grid, drawn in the viewer's own
# window off screen. Wires on the lower layers would hide the cells.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] in { ROUTING CUT } && [$layer getName] ne $::env(PICTURE_WIRES) } {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} false

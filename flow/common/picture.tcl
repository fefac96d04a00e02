# Layout picture from a DEF; the viewer runs offscreen
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_IN)

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set box [[ord::get_db_block] getBBox]
  set size [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
  save_image -resolution [expr {$size / 4000}] $::env(PICTURE)
}
gui::show save_picture false

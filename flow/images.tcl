source [file join [file dirname [info script]] common.tcl]

read_physical
read_def $build_dir/$level/place/$level.def

# The cells' own shapes and the supply straps would hide the placement at this size.
proc draw_layout {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_layout false

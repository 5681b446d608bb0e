source [file join [file dirname [info script]] common.tcl]

read_physical
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $build_dir/$level/$stage/$level.def

# The cells' own shapes and the supply straps would hide the placement at this size.
proc draw_layout {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  if {$::stage eq "final"} {
    # Routed: the signal wires on Metal2 to Metal5 show the routing, the supply straps stay hidden.
    foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(CONGESTION)]} {
    # The placer's estimate of routing demand (RUDY) over the cells' own shapes.
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap RUDY ShowLegend 1
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_layout false

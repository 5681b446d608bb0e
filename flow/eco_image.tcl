source [file join [file dirname [info script]] common.tcl]

# Revision B's change: the routed top around the nets that the ECO routed, with those nets highlighted.
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
set file [open $::env(CHANGED_NETS)]
set names [lsearch -all -inline -not [split [read $file] \n] {}]
close $file

set x1 ""
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [dbu 30]
set area [list [microns [expr {$x1 - $margin}]] [microns [expr {$y1 - $margin}]] \
  [microns [expr {$x2 + $margin}]] [microns [expr {$y2 + $margin}]]]

proc draw_change {} {
  gui::set_display_controls "Layers/*" visible false
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $::names {
    select -type Net -name $name -highlight 0
  }
  gui::clear_selections
  save_image -area $::area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw_change false

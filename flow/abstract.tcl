source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

# The views come from the routed partition (final) with extracted parasitics, or from an earlier stage with
# estimated ones, so that the top can start before the partition is routed.
set view $::env(VIEW)
set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
set folder [stage_dir abstract]

if {$view eq "lef"} {
  # LAYOUT VIEW
  # The TopMetal1 straps of the grid are the partition's supply pins.
  load_stage $source slow
  write_abstract_lef -bloat_occupied_layers $folder/sfs_corr.lef
} else {
  # TIMING VIEW
  # Each corner is written in a session of its own, or the fast view takes the slow clock-to-output. The
  # inputs get no driving cell, which would otherwise count into every arc, and the scan inputs stay free
  # so that their arcs are in the view.
  load_backend $source [list $view]
  set NO_DRIVERS 1
  set SCAN_FREE 1
  if {$source eq "cts" || $source eq "place"} {
    set ::clock_tree_built [expr {$source eq "cts"}]
    read_constraints func
    estimate_parasitics -placement
  } else {
    read_built_constraints func
    read_spef $build_dir/$level/$source/${level}_$view.spef
  }
  write_timing_model -library_name sfs_corr_$view -cell_name sfs_corr $folder/sfs_corr_$view.lib
}

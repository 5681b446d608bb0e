source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set folder [stage_dir abstract]

if {$view eq "lef"} {
  # LAYOUT VIEW
  load_stage place slow
  write_abstract_lef -bloat_occupied_layers $folder/sfs_corr.lef
} else {
  # TIMING VIEW
  # Each corner is written in a session of its own, or the fast view takes the slow clock-to-output. The
  # inputs get no driving cell, which would otherwise count into every arc, and the scan inputs stay free
  # so that their arcs are in the view.
  load_stage place $view
  set NO_DRIVERS 1
  set SCAN_FREE 1
  read_constraints func
  estimate_parasitics -placement
  write_timing_model -library_name sfs_corr_$view -cell_name sfs_corr $folder/sfs_corr_$view.lib
}

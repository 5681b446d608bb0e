source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

# A tree built with the builder's defaults: no skew bound, and the memories balanced as plain sinks.
set folder [file normalize $::env(OUT)]
file mkdir $folder
load_stage place slow
read_constraints func
clock_tree_synthesis -sink_clustering_size 8
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

repair_timing -hold -hold_margin 0.05
detailed_placement
write_db $folder/$level.odb
write_def $folder/$level.def

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

# Hold repair with a whole nanosecond of margin, which pads nearly every short path.
set folder [file normalize $::env(OUT)]
file mkdir $folder
read_db $::env(DATABASE)
read_timing fast
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 1.0 -max_buffer_percent 100
detailed_placement
write_db $folder/$level.odb

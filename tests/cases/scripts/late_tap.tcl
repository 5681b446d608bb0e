source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

# One delay cell in front of the clock pin of u_corr_ne.
set folder [file normalize $::env(OUT)]
file mkdir $folder
read_physical
read_def $::env(DEF)
read_timing slow
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_corr_ne/clk_sym] -buffer_name late_tap -net_name late_tap
detailed_placement
write_db $folder/$level.odb

source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]

# One delay cell in front of the clock pin of hypothesis 0's sum memory.
set folder [file normalize $::env(OUT)]
file mkdir $folder
read_db $::env(DATABASE)
read_timing slow
set pin [get_pins {g_hyp[0].u_hypothesis.u_accumulator.u_sum_ram.u_macro/A_CLK}]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name late_memory_clock -net_name late_memory_clock
detailed_placement
write_db $folder/$level.odb

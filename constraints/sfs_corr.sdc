source [file join [file dirname [info script]] sfs_settings.sdc]

# CLOCK
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
set_clock_uncertainty -setup 0.2 [get_clocks clk_sym]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sym]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST MODE
set scan_free [sdc_setting SCAN_FREE 0]
if {!$scan_free} {
  # Each mode holds the test inputs at its own value, so that func times the functional paths and shift the chains.
  set_case_analysis $test_mode [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
if {![sdc_setting NO_DRIVERS 0]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.05 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sym_clock [at_mean_arrival clk_sym]

# SYMBOLS, WINDOW CONTROL, CONFIGURATION AND IDENTITY
set registered [get_ports {sym_* ctl_* cfg_* part_id*}]
set_input_delay {*}$sym_clock -max 4.0 $registered
set_input_delay {*}$sym_clock -min 0.0 $registered

# RESET
if {$test_mode} {
  # In shift the top bypasses its reset synchronizer, so rst_n follows the reset pin with no clock and is bounded instead.
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
  # The bound above is the only check on this asynchronous input in shift.
  set_false_path -hold -from [get_ports rst_n]
} else {
  set_input_delay {*}$sym_clock -max 3.0 [get_ports rst_n]
  set_input_delay {*}$sym_clock -min 0.0 [get_ports rst_n]
}

# PEAK CHAIN
source [file join [file dirname [info script]] sfs_corr_context.sdc]

# SCAN
set_input_delay {*}$sym_clock -max 3.5 [get_ports scan_in*]
set_input_delay {*}$sym_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$sym_clock -max 3.5 [get_ports scan_out*]
set_output_delay {*}$sym_clock -min 0.0 [get_ports scan_out*]
if {$scan_free} {
  set_input_delay {*}$sym_clock -max 3.5 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$sym_clock -min 0.0 [get_ports {scan_en scan_mode}]
}

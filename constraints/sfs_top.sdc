source [file join [file dirname [info script]] sfs_settings.sdc]

# CLOCKS
create_clock -name clk_sym -period $sym_period [get_ports clk_sym]
create_clock -name clk_apb -period $apb_period [get_ports clk_apb]
set_clock_uncertainty -setup 0.2 [get_clocks {clk_sym clk_apb}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_sym clk_apb}]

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
if {$test_mode && !$scan_free} {
  # The tester holds both resets released while it shifts. With the synchronizers bypassed, the symbol reset would
  # otherwise reach the APB side's ready flag as data from an unclocked port.
  set_case_analysis 1 [get_ports {rst_sym_n apb_presetn}]
}

# DRIVERS AND LOADS
if {![sdc_setting NO_DRIVERS 0]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sym_clock [at_mean_arrival clk_sym]
set apb_clock [at_mean_arrival clk_apb]

# SYMBOL STREAM
set symbols [get_ports {s_axis_tvalid s_axis_tdata*}]
set_input_delay {*}$sym_clock -max 2.7 $symbols
set_input_delay {*}$sym_clock -min 0.0 $symbols
set_output_delay {*}$sym_clock -max 2.7 [get_ports s_axis_tready]
set_output_delay {*}$sym_clock -min 0.0 [get_ports s_axis_tready]

# RECORDS AND STROBE
set records [get_ports {m_axis_tvalid m_axis_tdata*}]
set_output_delay {*}$sym_clock -max 3.0 $records
set_output_delay {*}$sym_clock -min 0.0 $records
set_input_delay {*}$sym_clock -max 3.0 [get_ports m_axis_tready]
set_input_delay {*}$sym_clock -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$sym_clock -max 3.3 [get_ports sof_strobe]
set_output_delay {*}$sym_clock -min 0.0 [get_ports sof_strobe]

# APB
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_in
set_input_delay {*}$apb_clock -min 0.0 $apb_in
set_output_delay {*}$apb_clock -max 10.0 $apb_out
set_output_delay {*}$apb_clock -min 0.0 $apb_out

# SCAN
# The tester shifts both clocks in phase, and a top chain may hold registers of either clock, so scan ports count from both.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$sym_clock -max 2.0 $scan_in
set_input_delay {*}$sym_clock -min 0.0 $scan_in
set_input_delay {*}$apb_clock -add_delay -max 2.0 $scan_in
set_input_delay {*}$apb_clock -add_delay -min 0.0 $scan_in
set_output_delay {*}$sym_clock -max 2.0 $scan_out
set_output_delay {*}$sym_clock -min 0.0 $scan_out
set_output_delay {*}$apb_clock -add_delay -max 2.0 $scan_out
set_output_delay {*}$apb_clock -add_delay -min 0.0 $scan_out
if {$scan_free} {
  set_input_delay {*}$sym_clock -max 2.0 [get_ports {scan_en scan_mode}]
  set_input_delay {*}$sym_clock -min 0.0 [get_ports {scan_en scan_mode}]
}

# RESETS
# Both resets are asynchronous. In func they reach only the first two stages of their synchronizers, and in shift the
# synchronizers are bypassed, so each is bounded by one period of the clock it serves and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_sym_n] 6.666
set_false_path -hold -from [get_ports rst_sym_n]
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] 20.0
set_false_path -hold -from [get_ports apb_presetn]

# CROSSINGS
# clk_sym and clk_apb are asynchronous, and every path between them belongs to the APB handshake (request, acknowledge
# and the words held stable under them) or to the symbol reset passed into the APB side. Each is bounded by one period
# of the capturing clock, which keeps held data ahead of its synchronized strobe, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_sym] 6.666
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks clk_sym]
set_max_delay -ignore_clock_latency -from [get_clocks clk_sym] -to [get_clocks clk_apb] 20.0
set_false_path -hold -from [get_clocks clk_sym] -to [get_clocks clk_apb]

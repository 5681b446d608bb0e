set context [sdc_setting CONTEXT ""]

# CHAIN BUDGETS BY CONTEXT
# Each pair follows from the hop into that instance and the hop out of it (Hegemone-SFS constraints, Peak chain).
set chain_in_budget [dict create ne 2.63 se 2.63 sw 2.61 nw 2.63]
set chain_out_budget [dict create ne 4.33 se 4.31 sw 4.33 nw 4.30]
if {![dict exists $chain_in_budget $context]} {
  error "CONTEXT must be one of ne, se, sw or nw, not '$context'"
}

# CHAIN IN
set chain_in [get_ports chain_in_*]
set_input_delay {*}$sym_clock -max [dict get $chain_in_budget $context] $chain_in
set_input_delay {*}$sym_clock -min 0.0 $chain_in

# CHAIN OUT
set chain_out [get_ports chain_out_*]
set_output_delay {*}$sym_clock -max [dict get $chain_out_budget $context] $chain_out
set_output_delay {*}$sym_clock -min 0.0 $chain_out

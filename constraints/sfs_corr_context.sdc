set context [sdc_setting CONTEXT ""]

# CHAIN BUDGETS BY CONTEXT
# Each pair follows from the hop into that instance and the hop out of it, at the longer of its compact and wide
# lengths (Hegemone-SFS constraints, Peak chain). Both spine crossings take the budget of the longer one, which the
# router takes round a detour in the compact outline, so that one set serves both outlines.
set chain_in_budget [dict create ne 2.81 se 2.81 sw 2.71 nw 2.81]
set chain_out_budget [dict create ne 4.51 se 4.41 sw 4.51 nw 4.41]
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

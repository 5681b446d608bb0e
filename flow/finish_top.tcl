source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/settings_top.tcl
source $flow_dir/backend_top.tcl

# The ECO is judged in the functional mode as signed off, with the test inputs held. The shift paths were
# repaired with them free at the tree and the global route.
load_backend route
read_built_constraints func
set_routing_layers -signal $top_signal_layers -clock $htree_layers
flow_hook finish_start

set folder [stage_dir finish]
file delete $folder/eco_drc.rpt

# The routed wires are timed from the route stage's extraction. Extraction drops the router's patches, so
# it runs again here only once the database is written.
read_spef $build_dir/sfs_top/route/sfs_top.spef

# ECO
# The last misses are repaired on the routed design: only the nets whose pins changed are routed again. Setup
# counts as missed inside the margin that sign-off's own extraction may take.
set setup_slack [worst_slack -max -corner slow]
set setup_miss [expr {$setup_slack < $setup_margin}]
set hold_miss [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < 0.0}]
puts "before the ECO: setup $setup_slack, hold [worst_slack -min -corner slow] (slow), [worst_slack -min -corner fast] (fast) ns"
read_constraints_from_pin func
set port_miss [expr {[symbol_port_slack] < 0.0}]
puts "before the ECO: symbol ports from the pin [symbol_port_slack] ns"
read_constraints_from_mean func
read_input_hold_from_pin func
set input_hold [expr {min([input_slack min slow], [input_slack min fast])}]
set input_miss [expr {$input_hold < 0.0}]
puts "before the ECO: inputs' hold from the pin $input_hold ns"
read_input_hold_from_mean func
set bare [bare_ports]
puts "before the ECO: ports without a buffer: [expr {[llength $bare] ? $bare : "none"}]"
set eco_rounds 0
set input_cells 0
if {$setup_miss || $hold_miss || $port_miss || $input_miss || [llength $bare]} {
  global_route -start_incremental
  hold_port_buffers
  if {$input_miss} {
    set input_cells [repair_inputs_from_pin func]
  }
  if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
    # Sizing for setup also speeds up the inputs' short paths, so their hold from the pin is judged again.
    read_input_hold_from_pin func
    set input_hold [expr {min([input_slack min slow], [input_slack min fast])}]
    read_input_hold_from_mean func
    if {$input_hold < 0.0} {
      incr input_cells [repair_inputs_from_pin func]
    }
  }
  if {$port_miss} {
    repair_ports_from_pin func
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $folder/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2
  incr eco_rounds
}
set bare [bare_ports]
if {[llength $bare]} {
  error "ports without a buffer after the ECO: $bare"
}

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $filler_cells
global_connect
check_placement
flow_hook finish_end

set violations 0
if {[file exists $folder/eco_drc.rpt]} {
  set file [open $folder/eco_drc.rpt]
  set violations [llength [regexp -all -inline {violation type} [read $file]]]
  close $file
}
save_stage finish
set final [stage_dir final]
write_db $final/sfs_top.odb
write_def $final/sfs_top.def

# HAND-OFF VIEWS
set views [stage_dir views]
write_verilog $views/sfs_top.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/sfs_top.spef
read_spef $views/sfs_top.spef

# FILL KEEP-OUT NETS
# A net is listed by its driver: a clock net when the driver is in a clock's network, a slow net when the worst
# setup path through the driver has less slack than fill_keepout_slack. The GDS step reads the list.
set keepout_nets [dict create]
set open_outputs 0
foreach driver [concat [get_pins -of_objects [get_cells *] -filter "direction == output"] \
    [get_ports * -filter "direction == input"]] {
  # The timer gives each open output of the spare cells a net of its own that the database lacks. Such a
  # net has no wire, so it needs no keep-out, and the count of them is checked below.
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} continue
  if {[catch {sta::sta_to_db_net $net} db_net]} {
    incr open_outputs
    continue
  }
  set name [string map {\\ {}} [$db_net getName]]
  set slack [get_property $driver slack_max]
  if {[llength [get_property $driver clocks]]} {
    dict set keepout_nets $name clock
  } elseif {$slack ne "INF" && $slack < $fill_keepout_slack} {
    dict set keepout_nets $name [format %.3f $slack]
  }
}
set spare_open 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $spare_prefix* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
      incr spare_open
    }
  }
}
if {$open_outputs != $spare_open} {
  error "$open_outputs drivers have no net in the database, where the spare cells have $spare_open open outputs"
}
set file [open $final/${level}_fill_nets.txt w]
foreach name [lsort [dict keys $keepout_nets]] {
  puts $file "$name [dict get $keepout_nets $name]"
}
close $file
puts "fill keep-out: [dict size $keepout_nets] nets"
top_stage_report finish [concat [list eco_rounds $eco_rounds drc_violations $violations input_delay_cells $input_cells] \
  [input_figures func]]

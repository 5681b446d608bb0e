source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/settings_top.tcl
source $flow_dir/backend_top.tcl

load_backend htree
set SCAN_FREE 1
read_constraints func
set_routing_layers -signal $top_signal_layers -clock $htree_layers
foreach {layers adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
flow_hook cts_start

set block [ord::get_db_block]

# TOP TREES
# The top's registers and memories hang on the fifth branch of the H-tree, the APB registers on their own
# clock at the west end. Both trees are built below those nets, which leaves the H-tree as placed.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets {htree_top_net clk_apb} -root_buf sg13g2_buf_16 -buf_list $clock_buffers \
  -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
  -max_skew 0.15 -apply_ndr root_only
flow_hook cts_tree

# CLOCK WIRES
# The trunk, the arms and the upper levels of both trees are timed on their global routes, because they run
# on the top metals, which the placement estimate does not price.
proc time_clock_wires {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
time_clock_wires

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\(clk_sym \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clk_sym arrival at [get_full_name $pin]"
  }
  return $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc top_register_mean {} {
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} continue
    if {"clk_sym" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend times [late_arrival $pin]
  }
  mean $times
}

# The partitions' registers lie behind their tap by the tree that the slow view gives at the tap's slew. The
# view is read once, as the timer holds it.
set taps [get_pins -of_objects [get_cells -filter "ref_name == sfs_corr"] -filter "name == clk_sym"]
set partition_tree_mean [mean [partition_tree slow [get_property [lindex $taps 0] slew_max_rise]]]

proc partition_register_mean {} {
  expr {[mean [lmap pin $::taps {late_arrival $pin}]] + $::partition_tree_mean}
}

# BALANCE
# The fifth branch is delayed until the top's mean arrival reaches the partitions' mean within half a delay
# stage. The output registers must stay under 2.4 ns, so the target is capped there less the top's own
# skew. A top that is later than the partitions delays the four taps alike instead.
set delay_cell sg13g2_buf_8
set delay_step 0.12
set target_cap 2.25

proc add_delay {load} {
  set net [get_nets -of_objects [get_pins $load/A]]
  unset_dont_touch [get_cells $load]
  unset_dont_touch $net
  set inst [insert_buffer -buffer_cell $::delay_cell -load_pins [list $load/A] \
    -buffer_name ${load}_delay -net_name ${load}_delay_net]
  set_dont_touch [list $inst [get_cells $load]]
  [[[[ord::get_db_block] findInst [get_full_name $inst]] findITerm X] getNet] setSigType CLOCK
  set_dont_touch [get_nets -of_objects [get_pins [list $load/A [get_full_name $inst]/A]]]
  detailed_placement
  time_clock_wires
}

proc balance_report {} {
  set top [top_register_mean]
  set partitions [partition_register_mean]
  puts [format "balance: top %.3f, partitions %.3f ns" $top $partitions]
  list $top $partitions
}

set added 0
lassign [balance_report] top partitions
while {$top < min($partitions, $target_cap) - $delay_step / 2 && $added < 16} {
  add_delay htree_top
  incr added
  lassign [balance_report] top partitions
}
while {$top > $partitions + $delay_step / 2 && $partitions < $target_cap && $added < 16} {
  foreach tap [get_cells htree_tap_*] {
    add_delay [get_full_name $tap]
  }
  incr added
  lassign [balance_report] top partitions
}
puts "balance: $added delay stages"

# MEMORY CLOCKS
# Each memory must be clocked no later than its registers and at most 0.3 ns before them. A late memory
# takes its clock one level up its leaf buffer, an early one gets a buffer of its own. The lead is judged here
# at the slow corner on estimated wires, and routing took up to 15 ps of it at the fast corner (run whole-4:
# 9 ps here, -3 ps after routing), so a memory must lead its registers by memory_lead_margin.
foreach inst [memory_instances] {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *BIST* $name] || [string match *CLK $name]} continue
    if {[$iterm isInputSignal]} {
      lappend neighbours {*}[neighbour_registers $iterm in]
    } elseif {[$iterm isOutputSignal]} {
      lappend neighbours {*}[neighbour_registers $iterm out]
    }
  }
  set neighbours [lsort -unique $neighbours]
  for {set round 0} {$round < 4} {incr round} {
    set clock_iterm [$inst findITerm A_CLK]
    set memory [late_arrival [get_pins [plain_name $inst]/A_CLK]]
    set times [lmap register $neighbours {late_arrival [get_pins $register/CLK]}]
    set lead_min [expr {[tcl::mathfunc::min {*}$times] - $memory}]
    set lead_max [expr {[tcl::mathfunc::max {*}$times] - $memory}]
    puts [format "%s: lead %.3f to %.3f ns over %d registers" [plain_name $inst] $lead_min $lead_max [llength $times]]
    if {$lead_min < $::memory_lead_margin} {
      set driver [[$clock_iterm getNet] getFirstOutput]
      set upper [[[$driver getInst] findITerm A] getNet]
      if {[$upper getName] in {htree_top_net htree_root_net}} break
      $clock_iterm disconnect
      $clock_iterm connect $upper
    } elseif {$lead_max > 0.3} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [plain_name $inst]/A_CLK] \
        -buffer_name memory_clock -net_name memory_clock_net
      detailed_placement
    } else {
      break
    }
    time_clock_wires
  }
}

# REPAIR
# The port budgets count from the tree's mean arrival from here on. Every port gets a buffer of its own,
# which placement left out.
read_built_constraints func
estimate_parasitics -placement
buffer_ports -inputs -outputs
hold_port_buffers
# Loads keep 15% in hand, as in the partition, because sign-off extracts the slow corner with 1.12 times the
# capacitance of these estimates. Without it the candidate table's A_DOUT[28] drove 65.3 fF at sign-off
# against the memory's 64 fF.
repair_design -cap_margin 15
repair_timing -setup
repair_ports_from_pin func
repair_timing -hold -hold_margin 0.1

# The delay on s_axis_tvalid's short paths lengthens its enable tree to the input registers. A setup repair
# wins that back by sizing, and a second pass restores the delay that its resizing took. The setup repair
# runs with the test inputs held, as signed off, because with them free the worst path runs from scan_mode
# into the partitions' rst_n, which no sizing mends, and the repair gives up on every other path.
set input_cells [repair_inputs_from_pin func]
set SCAN_FREE 0
read_built_constraints func
repair_timing -setup -skip_buffer_removal
set SCAN_FREE 1
read_built_constraints func
incr input_cells [repair_inputs_from_pin func]
detailed_placement
check_placement
global_connect
flow_hook cts_end

save_stage cts
estimate_parasitics -placement
top_stage_report cts [concat [list delay_stages $added input_delay_cells $input_cells] [input_figures func]]

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

load_backend cts
set SCAN_FREE 1
read_built_constraints func
set_routing_layers -signal $signal_layers
set folder [stage_dir route]
flow_hook route_start

# GLOBAL ROUTE
# Metal2 gives way to pin access in the rows and Metal3 to the memories' pin escape. The gaps between the
# memories of a slice hold no cells and need no room for pins, so there every track counts.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
foreach inst [memory_instances] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
  set box [$inst getBBox]
  set neighbours [lmap other [memory_instances] {
    set other_box [$other getBBox]
    if {[$other_box xMin] != [$box xMax] + [dbu $macro_gap] || [$other_box yMax] < [$box yMin]} continue
    set other
  }]
  if {![llength $neighbours]} continue
  set gap [list [microns [$box xMax]] [microns [$box yMin]] [expr {[microns [$box xMax]] + $macro_gap}] [microns [$box yMax]]]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_region_adjustment $gap -layer $layer -adjustment 0
  }
}
# Global routing stops with an error where wires would need more tracks than a gcell edge has. Edges that
# only eat into the reserve of the adjustments are counted in the report.
file delete -force $folder/congestion_first.rpt $folder/congestion.rpt
global_route -congestion_report_file $folder/congestion_first.rpt

# REPAIR ON GLOBAL ROUTES
# The placer does not see a memory row as a wall, so some nets cross between the slices through the gap or
# the inner column, several hundred um longer than their estimate, and the buffers of one round push others
# round the memories. Two rounds take both. Loads keep 15% in hand, because sign-off extracts the slow
# corner with more RC than these estimates. Setup gets its margin on the routed partition.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
foreach round {1 2} {
  global_route -start_incremental
  repair_design -cap_margin 15
  repair_timing -setup
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  global_route -end_incremental -congestion_report_file $folder/congestion.rpt
  estimate_parasitics -global_routing
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect
flow_hook route_global

estimate_parasitics -global_routing
stage_report route [list reserve_overflow_tracks [congestion_overflow $folder/congestion.rpt] \
  antenna_violations_global [check_antennas]]
file rename -force $folder/metrics.rpt $folder/global_metrics.rpt
file rename -force $folder/timing.rpt $folder/global_timing.rpt
file rename -force $folder/memory_clocks.rpt $folder/global_memory_clocks.rpt

# DETAILED ROUTE
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64
check_placement
global_connect
flow_hook route_end
save_stage route

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/$level.spef
read_spef $folder/$level.spef
stage_report route [list drc_violations [drc_count $folder/drc.rpt] antenna_violations [check_antennas]]

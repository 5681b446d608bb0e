source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

load_backend route
set SCAN_FREE 1
read_built_constraints func
read_spef $build_dir/$level/route/$level.spef
set_routing_layers -signal $signal_layers
set folder [stage_dir eco]
flow_hook eco_start

# TIMING REPAIR ON THE ROUTED PARTITION
# Sign-off's slow corner extracts with more RC than the kit's nominal rules used here. On the first routed
# partition it read 0.21 ns less setup slack and up to 8% more load, so setup keeps 0.25 ns and loads 15%.
# Hold keeps its 0.1 ns into the memories, as before routing.
global_route -start_incremental
repair_design -cap_margin 15
repair_timing -setup -setup_margin 0.25
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
global_route -end_incremental

# ROUTE THE CHANGES
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
global_connect
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -droute_end_iter 64
flow_hook eco_end
save_stage eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/$level.spef
read_spef $folder/$level.spef
stage_report eco [list drc_violations [drc_count $folder/drc.rpt] antenna_violations [check_antennas]]

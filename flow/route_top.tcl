source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/settings_top.tcl
source $flow_dir/backend_top.tcl

load_backend cts
set SCAN_FREE 1
read_built_constraints func
set_routing_layers -signal $top_signal_layers -clock $htree_layers
foreach {layers adjustment} $top_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
flow_hook route_start

set block [ord::get_db_block]
set folder [stage_dir route]

# ANTENNA CELLS AT THE PARTITIONS
# The partition's abstract carries no antenna figures, so a wire of the top that ends on one of its inputs,
# or starts at one of its outputs, is not seen by the antenna check. Each such input gets a diode beside its
# pin, and each gate that a partition drives gets one beside it. The clock taps are left out: their nets are
# held, and each is a short wire from its tap buffer.
set diode [[ord::get_db] findMaster $antenna_cell]
set row_height [microns [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
set guarded {}
set count 0

proc add_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode antenna_guard_$::count]
  incr ::count
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "sfs_corr"} continue
  set box [$partition getBBox]
  set south [expr {[microns [$box yMin]] < 1.0}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set y [expr {$south ? [microns $y] + $partition_halo : [microns $y] - $partition_halo - $row_height}]
      add_diode $net [microns $x] $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      if {[dict exists $guarded [$inst getName]]} continue
      dict set guarded [$inst getName] 1
      lassign [$inst getLocation] x y
      add_diode $net [microns $x] [microns $y]
    }
  }
}
puts "antenna cells beside the partitions: $count"
global_connect
detailed_placement
check_placement

# WIDE-LINE KEEP-OUT
set keep_outs [keep_out_wide_straps]
puts "keep-outs beside the wide straps: $keep_outs"
set fill_keep_outs [keep_out_partition_fill]
puts "keep-outs over the partitions' TopMetal2 fill: $fill_keep_outs"

# GLOBAL ROUTE
file delete -force $folder/congestion.rpt
global_route -congestion_report_file $folder/congestion.rpt
set category [$block findMarkerCategory "Global route"]
set overflow [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
repair_antennas $antenna_cell -ratio_margin 30
check_placement
estimate_parasitics -global_routing
write_db $folder/sfs_top_global.odb
top_stage_report route [list overflow_markers $overflow antenna_cells $count strap_keep_outs $keep_outs \
  fill_keep_outs $fill_keep_outs]
file rename -force $folder/metrics.rpt $folder/global_metrics.rpt
file rename -force $folder/timing.rpt $folder/global_timing.rpt

# REPAIR ON THE GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_ports_from_pin func
repair_timing -hold -hold_margin 0.1
set input_cells [repair_inputs_from_pin func]
detailed_placement
global_route -end_incremental
flow_hook route_global

# DETAILED ROUTE
file delete $folder/drc.rpt
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 \
  -droute_end_iter 64
flow_hook route_end

set file [open $folder/drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $file]]]
close $file
save_stage route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $folder/sfs_top.spef
read_spef $folder/sfs_top.spef
top_stage_report route [concat [list overflow_markers $overflow antenna_cells $count drc_violations $violations \
  input_delay_cells $input_cells] [input_figures func]]

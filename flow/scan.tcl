source [file join [file dirname [info script]] common.tcl]
source $flow_dir/dft.tcl
source $flow_dir/spares.tcl

load_stage floorplan slow
flow_hook scan_start

# The swap runs ahead of the power grid, which is where OpenROAD's scan_replace would have to run on this
# kit, because it crashes once the grid exists.
set count [swap_scan_flops]
puts "swapped $count flops for scan flops"
if {$count == 0} {
  error "no flops to swap"
}

set report [open [stage_dir scan]/swap.rpt w]
puts $report "scan flops $count"
close $report

# ECO RESERVE
# The spare clusters go in with the netlist that RTL freeze judges, so that its utilization counts them.
insert_spares [spare_sites] [stage_dir scan]/spares.rpt
flow_hook scan_end
save_stage scan

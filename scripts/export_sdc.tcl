source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set netlist [file normalize $::env(NETLIST)]
set parasitics [file normalize $::env(SPEF)]
set output [file normalize $::env(SDC_OUT)]
foreach path [list $netlist $parasitics] {
  if {![file exists $path]} {
    error "missing input $path"
  }
}

# DESIGN
# The physical views are read so that memories and partitions are known as blocks, which the arrival helper
# leaves out of the register clock pins, as sign-off does.
read_physical
read_timing $corner
read_verilog $netlist
link_design $level
read_spef $parasitics

# CONSTRAINTS
# The project's SDC is read at one corner with the tree built, so that every port budget takes the register
# nearest that corner's mean arrival as its reference pin.
set ::clock_tree_built 1
if {$level eq "sfs_corr"} {
  set ::CONTEXT $::env(CONTEXT)
}
read_sdc $project_dir/constraints/${level}_$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# WRITE
# The analysis type is not part of write_sdc's output, so it is added, because the derates and the removal of
# clock reconvergence pessimism assume on-chip variation.
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 6 $output
set file [open $output a]
puts $file "set_operating_conditions -analysis_type on_chip_variation"
close $file
puts "wrote $output: $level, mode $mode, [expr {$level eq "sfs_corr" ? "context $::CONTEXT, " : ""}]$corner corner"

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

load_backend eco
set SCAN_FREE 1
read_built_constraints func
set_routing_layers -signal $signal_layers
set folder [stage_dir finish]
flow_hook finish_start

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# FINAL CHECKS
check_placement -verbose
set antennas [check_antennas -report_file $folder/antenna.rpt]
drt::check_drc -output_file $folder/drc.rpt
set violations [drc_count $folder/drc.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $folder/grid_$net.rpt
}
if {$antennas > 0 || $violations > 0} {
  error "the finished partition has $violations routing and $antennas antenna violations"
}
flow_hook finish_end
save_stage finish

# HAND-OFF FILES
# The kit's extraction rules have one corner, so the three files carry the same nominal parasitics under the
# names that the flat timing and the views read.
set final [stage_dir final]
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $fill_cells $final/$level.v
write_sdc $final/$level.sdc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typ fast} {
  write_spef $final/${level}_$corner.spef
}

read_spef $final/${level}_slow.spef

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
stage_report finish [list drc_violations $violations antenna_violations $antennas]

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set scope [setting SCOPE ""]
set mode [setting MODE ""]
set corner [setting CORNER ""]
set revision [setting LIB_REVISION ""]
set report [setting REPORT ""]
if {$scope ni {partition top flat}} {
  cannot_run "SCOPE is partition, top or flat, not '$scope'"
}
if {$mode ni {func shift}} {
  cannot_run "MODE is func or shift, not '$mode'"
}
if {![dict exists $corner_names $corner]} {
  cannot_run "unknown corner '$corner'"
}
if {$revision eq ""} {
  cannot_run "LIB_REVISION is not set"
}

# CELL LIBERTY
# The revision is taken from the file's header and compared with the one asked for. After linking, every
# standard cell instance must take its timing from that very file.
set cell_file [file normalize [cell_liberty $corner]]
set channel [open $cell_file]
set head [read $channel 4000]
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> found_revision]} {
  cannot_run "$cell_file has no revision in its header"
}
if {$found_revision ne $revision} {
  cannot_run "$cell_file is revision $found_revision, not $revision"
}

proc check_cell_liberty {} {
  set counts {}
  foreach instance [sta::network_leaf_instances] {
    set cell [[$instance cell] liberty_cell]
    if {$cell eq "NULL"} {
      set name [[$instance cell] name]
      if {[string match sg13g2_* $name]} {
        cannot_run "[get_full_name $instance] ($name) has no timing view"
      }
      continue
    }
    set file [file normalize [get_property [$cell liberty_library] filename]]
    dict incr counts $file
  }
  dict for {file count} $counts {
    figure "instances timed from [file tail [file dirname $file]]/[file tail $file]" $count
  }
  set standard 0
  dict for {file count} $counts {
    if {[string match sg13g2_stdcell_* [file tail $file]]} {
      if {$file ne $::cell_file} {
        cannot_run "$count instances are timed from $file, not from $::cell_file"
      }
      set standard $count
    }
  }
  if {$standard == 0} {
    cannot_run "no instance is timed from $::cell_file"
  }
  puts "     cell Liberty $::cell_file, revision $::found_revision"
}

# DESIGN
set ::estimated [dict create top 0 partition 0]
if {$scope eq "flat"} {
  read_flat_design $corner
  read_flat_constraints $mode mean
} else {
  set level [expr {$scope eq "partition" ? "sfs_corr" : "sfs_top"}]
  set netlist [required_file [expr {$scope eq "partition" ? "CORR_NETLIST" : "TOP_NETLIST"}]]
  set spef_variable [expr {$scope eq "partition" ? "CORR_SPEF" : "TOP_SPEF"}]
  set spef [corner_file $spef_variable $corner]

  read_liberty $cell_file
  foreach master $sram_masters {
    read_liberty [kit_view $master lib $corner]
  }
  if {$scope eq "top"} {
    read_liberty [corner_file CORR_LIBERTY $corner]
  }
  if {[catch {
    read_verilog $netlist
    link_design $level
  } message]} {
    cannot_run "the netlist does not link: $message"
  }
  if {[catch {read_spef $spef} message]} {
    cannot_run "the parasitics do not read: $message"
  }
  check_annotation
  flow_hook flat_design

  if {$scope eq "partition"} {
    set context [setting CONTEXT ""]
    if {$context ni {ne se sw nw}} {
      cannot_run "CONTEXT is ne, se, sw or nw, not '$context'"
    }
  }
  set ::clock_tree_built 1
  if {[catch {read_sdc $project_dir/constraints/${level}_$mode.sdc} message]} {
    cannot_run "the constraints do not read: $message"
  }
  set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
check_cell_liberty

# FIGURES
proc slack {side} {
  set value [worst_slack -$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    cannot_run "no $side path is timed: '$value'"
  }
  return $value
}

set setup [slack max]
set hold [slack min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
figure "setup WNS, TNS" "[ns $setup], [ns $setup_total]" ns
figure "hold WNS, TNS" "[ns $hold], [ns $hold_total]" ns
puts [format "RESULT %s %s %s %s %.6f %.6f %.6f %.6f" $scope [setting CONTEXT -] $mode $corner $setup $setup_total $hold $hold_total]

# PATHS
if {$report ne ""} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 -fields {slew cap} > $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
}

# The slacks are judged by the summary, which sets both revisions side by side.
puts "TIMED $scope with cell Liberty $found_revision, mode $mode, $corner corner"
exit 0

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode [setting MODE func]
set corner [setting CORNER slow]
set def [required_file DEF]
set spef [corner_file SPEF $corner]
set report [setting REPORT ""]
set subject "$level, mode $mode, $corner corner"
if {$level eq "sfs_corr"} {
  set context [setting CONTEXT ne]
  set ::env(CONTEXT) $context
  append subject ", context $context"
}

# DESIGN
# The level as sign-off times it: the routed layout, the kit's and the partition's timing views, and the
# parasitics of one corner, with port delays from the mean register arrival.
read_physical
read_timing $corner
read_def $def
if {[catch {read_spef $spef} message]} {
  cannot_run "the parasitics do not read: $message"
}
set ::estimated [dict create top 0 partition 0]
check_annotation
flow_hook flat_design

set ::clock_tree_built 1
read_sdc $::project_dir/constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
puts "timing of $subject, parasitics $spef"

# SLACK
foreach side {max min} name {setup hold} {
  with_output_to_variable text {report_worst_slack -$side -digits 3}
  if {![regexp "^worst slack $side (\\S+)\$" [string trim $text] -> slack] || ![string is double -strict $slack]} {
    cannot_run "unparsed output of report_worst_slack: [string trim $text]"
  }
  figure "$name WNS" $slack ns
  verdict "$name, $subject" [expr {$slack < 0 ? [list "worst slack $slack ns"] : {}}]
}

if {$report ne ""} {
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {cap slew} -digits 3 > $report
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {cap slew} -digits 3 >> $report
}

finish "timing of $subject"

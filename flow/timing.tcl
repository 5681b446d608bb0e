source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage place slow
read_constraints $mode
estimate_parasitics -placement

set name timing_$mode
if {$level eq "sfs_corr"} {
  append name _$::env(CONTEXT)
}
set report [stage_dir place]/$name.rpt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

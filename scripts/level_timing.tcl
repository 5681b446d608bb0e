source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode [setting MODE func]
set corner [setting CORNER slow]
set def [required_file DEF]
set spef [corner_file SPEF $corner]
set report [setting REPORT ""]
set signoff_report [setting SIGNOFF_REPORT ""]
set constraints [setting CONSTRAINTS_DIR $::project_dir/constraints]
set subject "$level, mode $mode, $corner corner"
if {$level eq "sfs_corr"} {
  set context [setting CONTEXT ne]
  set ::env(CONTEXT) $context
  append subject ", context $context"
}

# DESIGN
# The level as sign-off times it: the routed layout, the kit's and the partition's timing views, and the
# parasitics of one corner, with port delays from the mean register arrival. This runs in OpenSTA, whose branch
# of the SDC's helper puts the port budgets at the mean latency itself. The router's timer takes the other
# branch, a reference register near the mean whose early latency it uses, which cost the partition's output
# ports 0.041 ns of setup at the fast corner against sign-off.
read_physical
read_timing $corner
read_def $def
if {[catch {read_spef $spef} message]} {
  cannot_run "the parasitics do not read: $message"
}

# ANNOTATION
# Tie cells drive constants, and outputs that drive nothing (the delay memories' A_DOUT) load no wire, so neither
# needs parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set counted 0
set listed 0
set unloaded 0
set missing {}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
    incr counted $count
    continue
  }
  incr listed
  set pin [get_pins -quiet $line]
  if {$pin eq ""} {
    if {[get_ports -quiet $line] eq ""} {
      cannot_run "unparsed line of the annotation report: $line"
    }
    set driver [get_ports $line]
  } else {
    if {[string match sg13g2_tie* [[[$pin instance] cell] name]]} continue
    set driver $pin
  }
  if {[llength [get_fanout -from $driver -pin_levels 1]] <= 1} {
    incr unloaded
    continue
  }
  lappend missing $line
}
if {$listed != $counted} {
  cannot_run "the annotation report counts $counted drivers and lists $listed"
}
figure "drivers without parasitics and loads" $unloaded
if {[llength $missing] > 0} {
  cannot_run "[llength $missing] drivers have no parasitics, first [lindex $missing 0]"
}

set ::clock_tree_built 1
read_sdc $constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
puts "timing of $subject, parasitics $spef, constraints $constraints"

# SLACK
set slacks [dict create]
foreach side {max min} name {setup hold} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    cannot_run "no $name slack: '$slack'"
  }
  dict set slacks $name $slack
  figure "$name WNS" [ns $slack] ns
  verdict "$name, $subject" [expr {$slack < 0 ? [list "worst slack [ns $slack] ns"] : {}}]
}

# SLEW AND CAPACITANCE
# The pin with the least margin to its Liberty limit.
with_output_to_variable text {report_check_types -max_slew -max_capacitance -digits 6}
foreach check {slew capacitance} scale {1 1000} unit {ns fF} {
  if {![regexp "max $check\\s*\\n\\s*\\nPin\\s+Limit\\s+\\S+\\s+Slack\\s*\\n-+\\n(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+) \\((MET|VIOLATED)\\)" \
      $text -> pin limit value slack state] || ![string is double -strict $slack]} {
    cannot_run "unparsed max $check report: [string range [string trim $text] 0 400]"
  }
  set figures [list [format %.4g [expr {$value * $scale}]] [format %.4g [expr {$limit * $scale}]]]
  figure "worst $check, limit" [join $figures ", "] $unit
  verdict "$check limit, $subject" [expr {$slack < 0 ? [list "$pin [lindex $figures 0] $unit, limit [lindex $figures 1] $unit"] : {}}]
}

# BASIS
# Without fill the run must give sign-off's worst slack of the same mode and corner within 1 ps, from the
# report of the sign-off run whose parasitics it read.
if {$signoff_report ne ""} {
  if {![file exists $signoff_report]} {
    cannot_run "no sign-off report at $signoff_report"
  }
  package require json
  set file [open $signoff_report]
  set data [json::json2dict [read $file]]
  close $file
  set corner_name [dict get $::corner_names $corner]
  set problems {}
  foreach name {setup hold} {
    set key ${name}_slack_${mode}_${corner_name}_ns
    if {![dict exists $data checks slack figures $key value]} {
      cannot_run "$signoff_report has no figure $key"
    }
    set reference [dict get $data checks slack figures $key value]
    set difference [expr {[dict get $slacks $name] - $reference}]
    figure "$name against sign-off" "[format %+.4f $difference] ns (sign-off [format %.4f $reference])"
    if {abs($difference) > 0.001} {
      lappend problems "$name [format %.4f [dict get $slacks $name]] ns, sign-off [format %.4f $reference] ns"
    }
  }
  verdict "sign-off's slack repeated, $subject" $problems
}

# NAMED PINS
# PINS names a file of pins, one a line as the timer writes them, whose worst setup and hold slack is listed,
# such as those of a metal-only change. A name that matches no pin, or a pin without a path, fails.
set pins_file [setting PINS ""]
if {$pins_file ne ""} {
  set file [open [required_file PINS]]
  set names [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  set problems {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      lappend problems "no pin $name"
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF"} {
      lappend problems "no timed path through $name"
      continue
    }
    figure "slack through $name" "setup [format %.3f $setup], hold [format %.3f $hold]" ns
    if {$setup < 0 || $hold < 0} {
      lappend problems "$name setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    }
  }
  verdict "[llength $names] named pins, $subject" $problems
}

if {$report ne ""} {
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {cap slew} -digits 3 > $report
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {cap slew} -digits 3 >> $report
}

finish "timing of $subject"

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set mode [setting MODE func]
set corner [setting CORNER slow]
set reference [setting REFERENCE mean]
set report [setting REPORT ""]
set pin_ports {s_axis_tvalid s_axis_tdata* s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tready sof_strobe}

read_flat_design $corner
read_flat_constraints $mode $reference
foreach clock {clk_sym clk_apb} {
  require_clock_tree $clock
}
puts "flat timing, mode $mode, $corner corner, port delays from the [expr {$reference eq "mean" ? "mean register arrival" : "clock pins"}]"

proc reported {command pattern} {
  with_output_to_variable text {uplevel #0 $command}
  if {![regexp $pattern [string trim $text] -> value] || ![string is double -strict $value]} {
    cannot_run "unparsed output of '$command': [string trim $text]"
  }
  return $value
}

proc worst {values} {
  if {[llength $values] == 0} {
    cannot_run "no port of the list is timed"
  }
  tcl::mathfunc::min {*}$values
}

if {$reference eq "mean"} {
  # WHOLE DESIGN
  set setup [reported {report_worst_slack -max -digits 3} {^worst slack max (\S+)$}]
  set setup_total [reported {report_tns -max -digits 3} {^tns max (\S+)$}]
  set hold [reported {report_worst_slack -min -digits 3} {^worst slack min (\S+)$}]
  set hold_total [reported {report_tns -min -digits 3} {^tns min (\S+)$}]
  figure "setup WNS, TNS" "$setup, $setup_total" ns
  figure "hold WNS, TNS" "$hold, $hold_total" ns
  verdict "setup, mode $mode, $corner corner" [expr {$setup < 0 ? [list "worst slack $setup ns"] : {}}]
  verdict "hold, mode $mode, $corner corner" [expr {$hold < 0 ? [list "worst slack $hold ns"] : {}}]
} else {
  # PORTS FROM THE CLOCK PIN
  # Only the symbol clock's ports are judged here: the rest of the design times as with the mean reference.
  set ports [get_ports $pin_ports]
  foreach side {max min} name {setup hold} {
    set slacks {}
    set problems {}
    foreach port $ports {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack]} {
        cannot_run "no $name slack at [get_full_name $port]"
      }
      if {abs($slack) > 1e20} continue
      lappend slacks $slack
      if {$slack < 0} {
        lappend problems "[get_full_name $port] [ns $slack] ns"
      }
    }
    figure "$name worst port slack" [ns [worst $slacks]] ns
    verdict "$name of the symbol clock's ports from the clk_sym pin, $corner corner" [lsort -index 1 -real $problems]
  }
}

# PATHS
if {$report ne ""} {
  set from [expr {$reference eq "pin" ? [list -through [get_ports $pin_ports]] : {}}]
  report_checks -path_delay max {*}$from -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report
  report_checks -path_delay min {*}$from -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
}

finish "flat timing, mode $mode, $corner corner, reference $reference"

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corner [setting CORNER slow]
set insertion_limit 5.1
set output_limit 2.4
set window 0.8
set output_ports {m_axis_tvalid m_axis_tdata* sof_strobe s_axis_tready}

read_flat_design $corner
read_flat_constraints func mean
foreach clock {clk_sym clk_apb} {
  require_clock_tree $clock
}
puts "insertion delay at the $corner corner: late arrivals for the limits, mean arrivals for the window"

# INSERTION DELAY
foreach clock {clk_sym clk_apb} {
  set late {}
  foreach pin [clock_sinks $clock] {
    dict set late $pin [late_arrival $pin]
  }
  lassign [extremes $late] earliest latest
  figure "$clock clock pins" [dict size $late]
  figure "$clock insertion" "[ns $earliest] to [ns $latest]" ns
  figure "$clock latest pin" [get_full_name [pin_at $late max]]
  set problems {}
  if {$latest > $insertion_limit} {
    lappend problems "[get_full_name [pin_at $late max]] at [ns $latest] ns is over $insertion_limit ns"
  }
  verdict "$clock insertion delay at most $insertion_limit ns" $problems
  if {$clock eq "clk_sym"} {
    set sym_late $late
    set sym_mean {}
    foreach pin [dict keys $late] {
      dict set sym_mean $pin [mean_arrival $pin]
    }
  }
}

# OUTPUT REGISTERS
set outputs {}
foreach pin [get_fanin -to [get_ports $output_ports] -startpoints_only] {
  if {[dict exists $sym_late $pin]} {
    dict set outputs $pin [dict get $sym_late $pin]
  }
}
if {[dict size $outputs] == 0} {
  cannot_run "no clk_sym register drives $output_ports"
}
lassign [extremes $outputs] output_earliest output_latest
figure "output registers" [dict size $outputs]
figure "output register insertion" "[ns $output_earliest] to [ns $output_latest]" ns
set problems {}
if {$output_latest > $output_limit} {
  lappend problems "[get_full_name [pin_at $outputs max]] at [ns $output_latest] ns is over $output_limit ns"
}
verdict "output registers at most $output_limit ns" $problems

# WINDOW AROUND THE OUTPUT REGISTERS
# Every other register and memory lies within the window's margin of the output registers' own spread.
set output_means [dict filter $sym_mean script {pin time} {dict exists $outputs $pin}]
lassign [extremes $output_means] mean_earliest mean_latest
set low [expr {$mean_earliest - $window}]
set high [expr {$mean_latest + $window}]
figure "output registers, mean arrival" "[ns $mean_earliest] to [ns $mean_latest]" ns
figure "window" "[ns $low] to [ns $high]" ns
set problems {}
set outside 0
set others [dict filter $sym_mean script {pin time} {expr {![dict exists $outputs $pin]}}]
foreach {pin time} [lsort -stride 2 -index 1 -real $others] {
  if {$time < $low || $time > $high} {
    incr outside
    lappend problems "[get_full_name $pin] at [ns $time] ns"
  }
}
lassign [extremes $others] other_earliest other_latest
figure "other clock pins" "[ns $other_earliest] to [ns $other_latest]" ns
figure "outside the window" $outside
if {[llength $problems] > 10} {
  set problems [concat [lrange $problems 0 4] [lrange $problems end-4 end]]
}
verdict "other clock pins within $window ns of the output registers" $problems

finish "insertion delay at the $corner corner"

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corner [setting CORNER slow]
set tap_limit 0.150

read_flat_design $corner
read_flat_constraints func mean
require_clock_tree clk_sym
puts "H-tree taps at the $corner corner, mean arrivals"

# TAPS
# A tap is timed at the earliest cell that the partition's clk_sym port drives. The wire from the pin to it is
# the same in all four copies, so it does not change their spread.
set taps {}
foreach inst $partitions {
  set loads [get_pins -quiet -of_objects [get_nets $inst/clk_sym] -filter "direction == input"]
  if {[llength $loads] == 0} {
    cannot_run "the clk_sym port of $inst drives no cell"
  }
  set tap [tcl::mathfunc::min {*}[lmap pin $loads {mean_arrival $pin}]]
  dict set taps $inst $tap
  figure "$inst tap" "[ns $tap] ns, [llength $loads] loads"
}

lassign [extremes $taps] earliest latest
set spread [expr {$latest - $earliest}]
set problems {}
if {$spread > $tap_limit} {
  lappend problems "[pin_at $taps min] at [ns $earliest] ns and [pin_at $taps max] at [ns $latest] ns"
}
verdict "taps within [ns $spread] ns, at most [ns $tap_limit] ns" $problems

finish "H-tree taps at the $corner corner"

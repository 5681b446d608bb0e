source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set failures 0

# VERDICTS
proc verdict {name problems} {
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr ::failures
  puts "FAIL $name"
  foreach problem [lrange $problems 0 9] {
    puts "     $problem"
  }
  if {[llength $problems] > 10} {
    puts "     and [expr {[llength $problems] - 10}] more"
  }
}

# A check that cannot run ends the script at once with a failure.
proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

proc finish {subject} {
  if {$::failures} {
    puts "FAIL: $::failures checks of $subject failed"
    exit 1
  }
  puts "PASS: $subject"
  exit 0
}

proc figure {name value {unit ""}} {
  puts [format "     %-44s %s" $name [string trim "$value $unit"]]
}

proc required_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_run "$variable is not set"
  }
  set path $::env($variable)
  if {![file exists $path]} {
    cannot_run "$variable names $path, which does not exist"
  }
  return $path
}

proc setting {variable fallback} {
  expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $fallback}
}

# CLOCK PINS
# Register and memory clock pins of one clock, without the clock gates.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {[get_property [get_property $pin instance] is_clock_gate]} continue
    lappend sinks $pin
  }
  if {[llength $sinks] == 0} {
    cannot_run "$clock reaches no register"
  }
  return $sinks
}

proc arrival {pin side} {
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    cannot_run "no $side arrival at [get_full_name $pin]: '$value'"
  }
  return $value
}

proc late_arrival {pin} {
  arrival $pin max
}

# Midway between early and late, so that the derate of a shared path is not counted as skew.
proc mean_arrival {pin} {
  expr {([arrival $pin min] + [arrival $pin max]) / 2}
}

# Without a tree the sinks hang on the net of a port, which no cell drives.
proc require_clock_tree {clock} {
  set bare 0
  set seen {}
  foreach pin [clock_sinks $clock] {
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $seen $name]} {
      dict set seen $name [llength [get_pins -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[dict get $seen $name] == 0} {
      incr bare
    }
  }
  if {$bare > 0} {
    cannot_run "$bare clock pins of $clock are driven by no cell: there is no clock tree"
  }
}

proc extremes {arrivals} {
  set values [dict values $arrivals]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc pin_at {arrivals which} {
  set best ""
  dict for {pin time} $arrivals {
    if {$best eq "" || ($which eq "max" ? $time > $best_time : $time < $best_time)} {
      set best $pin
      set best_time $time
    }
  }
  return $best
}

proc ns {value} {
  format %.3f $value
}

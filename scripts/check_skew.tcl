source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set corner [setting CORNER slow]
set partition_limit 0.6
set subsystem_limit 0.8
set memory_lead_limit 0.3

read_flat_design $corner
read_flat_constraints func mean
foreach clock {clk_sym clk_apb} {
  require_clock_tree $clock
}
puts "skew at the $corner corner from register and memory arrivals, midway between early and late"

# ARRIVALS
set arrivals {}
foreach clock {clk_sym clk_apb} {
  foreach pin [clock_sinks $clock] {
    dict set arrivals $clock $pin [mean_arrival $pin]
  }
}
set sym [dict get $arrivals clk_sym]

# WITHIN EACH PARTITION
foreach inst $partitions {
  set own [dict filter $sym script {pin time} {string match $inst/* [get_full_name $pin]}]
  if {[dict size $own] == 0} {
    cannot_run "no clk_sym register in $inst"
  }
  lassign [extremes $own] earliest latest
  set skew [expr {$latest - $earliest}]
  figure "$inst clock pins" [dict size $own]
  figure "$inst arrivals" "[ns $earliest] to [ns $latest]" ns
  set problems {}
  if {$skew > $partition_limit} {
    lappend problems "[get_full_name [pin_at $own min]] at [ns $earliest] ns and [get_full_name [pin_at $own max]] at [ns $latest] ns"
  }
  verdict "$inst skew [ns $skew] ns, at most $partition_limit ns" $problems
}

# ACROSS THE SUBSYSTEM
foreach clock {clk_sym clk_apb} {
  set all [dict get $arrivals $clock]
  lassign [extremes $all] earliest latest
  set skew [expr {$latest - $earliest}]
  figure "$clock clock pins" [dict size $all]
  figure "$clock arrivals" "[ns $earliest] to [ns $latest]" ns
  set problems {}
  if {$skew > $subsystem_limit} {
    lappend problems "[get_full_name [pin_at $all min]] at [ns $earliest] ns and [get_full_name [pin_at $all max]] at [ns $latest] ns"
  }
  verdict "$clock skew [ns $skew] ns across the subsystem, at most $subsystem_limit ns" $problems
}

# MEMORIES AGAINST THEIR REGISTERS
# Each memory clock pin serves the data pins of its own port (A_ or B_). The lead is the register's arrival less
# the memory's, and must lie between 0 and the limit for every register that drives or captures that port.
proc register_clock {pin} {
  get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"
}

set problems {}
set least_lead 1e9
set most_lead -1e9
set memory_pins 0
foreach pin [dict keys $sym] {
  set inst [get_property $pin instance]
  if {![get_property $inst is_memory]} continue
  incr memory_pins
  set port [string index [get_property $pin name] 0]
  set inputs {}
  set outputs {}
  foreach data [get_pins -of_objects $inst] {
    set name [get_property $data name]
    if {![string match ${port}_* $name] || [get_property $data is_clock]} continue
    if {[get_property $data direction] eq "input"} {
      lappend inputs $data
    } else {
      lappend outputs $data
    }
  }
  set neighbours {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {[dict exists $sym $start]} {
        dict set neighbours $start 1
      }
    }
  }
  if {[llength $outputs]} {
    foreach end [get_fanout -from $outputs -endpoints_only] {
      if {[get_property $end is_port]} continue
      foreach clock_pin [register_clock $end] {
        if {[dict exists $sym $clock_pin]} {
          dict set neighbours $clock_pin 1
        }
      }
    }
  }
  dict unset neighbours $pin
  if {[dict size $neighbours] == 0} {
    cannot_run "no register drives or captures [get_full_name $pin]"
  }
  set memory [dict get $sym $pin]
  set leads [lmap register [dict keys $neighbours] {expr {[dict get $sym $register] - $memory}}]
  set low [tcl::mathfunc::min {*}$leads]
  set high [tcl::mathfunc::max {*}$leads]
  set least_lead [expr {min($least_lead, $low)}]
  set most_lead [expr {max($most_lead, $high)}]
  if {$low < 0 || $high > $memory_lead_limit} {
    lappend problems "[get_full_name $pin] at [ns $memory] ns and its [dict size $neighbours] registers arrive [ns $low] to [ns $high] ns after it"
  }
}
if {$memory_pins == 0} {
  cannot_run "no memory clock pin is on clk_sym"
}
figure "memory clock pins" $memory_pins
figure "register lead over the memory" "[ns $least_lead] to [ns $most_lead]" ns
verdict "memories clocked 0 to $memory_lead_limit ns before their registers" $problems

finish "skew at the $corner corner"

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/backend_top.tcl

# One corner a session, so that every figure is that corner's own. A routed stage is timed on its SPEF.
set stage $::env(STAGE)
set corner $::env(CORNER)
load_backend $stage [list $corner]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 4 $pin}
  if {![regexp {\(clk_sym \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_sym arrival at [get_full_name $pin] ($::corner)"
  }
  return $late
}

proc early_arrival {pin} {
  with_output_to_variable text {report_arrival -scene $::corner -digits 4 $pin}
  regexp {\(clk_sym \^\) r ([-0-9.]+):} $text -> early
  return $early
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# TAPS
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sfs_corr"} continue
  set pin [get_pins [$inst getName]/clk_sym]
  dict set taps [$inst getName] [list [early_arrival $pin] [late_arrival $pin]]
  dict set trees [$inst getName] [partition_tree $corner [get_property $pin slew_max_rise]]
}
if {[dict size $taps] != 4} {
  error "expected four taps, found [dict size $taps]"
}

# TOP SINKS
set registers {}
set memories {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [$pin instance]
  if {[get_property [get_lib_cells -of_objects $inst] name] eq "sg13g2_slgcp_1"} continue
  if {[get_property $inst is_macro]} {
    continue
  } elseif {"clk_sym" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  } else {
    dict set registers [get_full_name $inst] [late_arrival $pin]
  }
}
set outputs {}
foreach port {m_axis_tvalid m_axis_tdata* sof_strobe s_axis_tready} {
  foreach bterm [get_ports $port] {
    foreach register [port_registers [get_full_name $bterm]] {
      if {[dict exists $registers $register]} {
        dict set outputs $register [dict get $registers $register]
      }
    }
  }
}
if {![dict size $outputs]} {
  error "no output register found"
}

# MEMORIES AGAINST THEIR REGISTERS
# A memory clocked before its registers by lead_min at least and lead_max at most; the budget asks for
# 0 <= lead_min and lead_max <= 0.3 ns.
set memory_lines {}
foreach inst [memory_instances] {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match *BIST* $name] || [string match *CLK $name]} continue
    if {[$iterm isInputSignal]} {
      lappend neighbours {*}[neighbour_registers $iterm in]
    } elseif {[$iterm isOutputSignal]} {
      lappend neighbours {*}[neighbour_registers $iterm out]
    }
  }
  set times {}
  foreach register [lsort -unique $neighbours] {
    if {[dict exists $registers $register]} {
      lappend times [dict get $registers $register]
    }
  }
  set memory [late_arrival [get_pins [plain_name $inst]/A_CLK]]
  dict set memories [plain_name $inst] $memory
  lappend memory_lines [format "%-40s %7.3f %5d %8.3f %8.3f" [plain_name $inst] $memory [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] - $memory}] [expr {[tcl::mathfunc::max {*}$times] - $memory}]]
}

# BUDGET
# Every figure is the late arrival of the rising edge after the clk_sym pin. The partitions' registers lie
# between their tap plus the view's least and greatest tree, taken at the tap's slew.
set output_times [dict values $outputs]
set top_times [dict values $registers]
set memory_times [dict values $memories]
set partition_times {}
dict for {name times} $taps {
  foreach inside [dict get $trees $name] {
    lappend partition_times [expr {[lindex $times 1] + $inside}]
  }
}
set all_times [concat $top_times $memory_times $partition_times]
set first_output [tcl::mathfunc::min {*}$output_times]
set last_output [tcl::mathfunc::max {*}$output_times]
set window [expr {max($last_output - [tcl::mathfunc::min {*}$all_times], [tcl::mathfunc::max {*}$all_times] - $first_output)}]

# REPORT
set report [open [stage_dir $stage]/clock_$corner.rpt w]
puts $report "clk_sym arrivals after the pin, $corner corner, $stage stage (ns)"
puts $report ""
puts $report [format "%-12s %8s %8s" tap early late]
dict for {name times} $taps {
  puts $report [format "%-12s %8.3f %8.3f" $name {*}$times]
}
set lates [lmap {name times} $taps {lindex $times 1}]
puts $report [format "%-12s %8s %8.3f" "tap spread" "" [spread $lates]]
puts $report ""
puts $report [format "%-32s %6s %8s %8s %8s" group sinks first mean last]
foreach {label times} [list "output registers" $output_times "top registers" $top_times \
    "top memories" $memory_times] {
  puts $report [format "%-32s %6d %8.3f %8.3f %8.3f" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
}
puts $report [format "%-32s %6s %8.3f %8s %8.3f" "partition registers (view tree)" 4 \
  [tcl::mathfunc::min {*}$partition_times] "" [tcl::mathfunc::max {*}$partition_times]]
dict for {name tree} $trees {
  lassign $tree least greatest
  puts $report [format "%-32s %6s %8.3f %8s %8.3f" "tree in the view, $name" "" $least "" $greatest]
}
puts $report ""
puts $report [format "insertion delay                  %8.3f" [tcl::mathfunc::max {*}$all_times]]
puts $report [format "skew across the subsystem        %8.3f" [spread $all_times]]
puts $report [format "skew of the top's registers      %8.3f" [spread $top_times]]
puts $report [format "last output register             %8.3f" $last_output]
puts $report [format "farthest sink from the outputs   %8.3f" $window]
puts $report ""
puts $report [format "%-40s %7s %5s %8s %8s" memory arrival regs lead_min lead_max]
puts $report [join $memory_lines \n]
close $report

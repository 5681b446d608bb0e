# CORNERS
# The back end repairs and reports at the slow and the fast corner in one session. Views are written one
# corner a session, by the abstract stage.
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib
    foreach master $::sram_masters {
      read_liberty -corner $corner [kit_view $master lib $corner]
    }
    if {$::level eq "sfs_top"} {
      read_liberty -corner $corner [partition_view lib $corner]
    }
  }
}

proc load_backend {stage {corners {slow fast}}} {
  set path $::build_dir/$::level/$stage/$::level.odb
  if {![file exists $path]} {
    error "stage $stage has not been run: $path is missing"
  }
  read_db $path
  read_corners $corners
}

# Port budgets count from the tree's mean arrival once the tree is built.
proc read_built_constraints {mode} {
  set ::clock_tree_built 1
  read_constraints $mode
}

# CLOCK ARRIVALS
# The database keeps the escapes of bus indices in instance names, which the timer's names lack.
proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# The clock arrival at a pin, midway between early and late, at one corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(clk_sym \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk_sym arrival at [get_full_name $pin] ($corner)"
  }
  expr {($early + $late) / 2}
}

# Registers that a memory pin's net reaches through buffers and inverters, and, for inputs, through the
# logic in front of it up to the first register.
proc neighbour_registers {iterm direction {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    if {$direction eq "in" && ![$other isOutputSignal]} continue
    if {$direction eq "out" && ![$other isInputSignal]} continue
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$master getName] ne "sg13g2_slgcp_1"} {
      lappend found [plain_name $inst]
      continue
    }
    if {$direction eq "out" && ![string match {sg13g2_buf_*} [$master getName]]} continue
    foreach next [$inst getITerms] {
      if {$direction eq "in" && [$next isInputSignal]} {
        lappend found {*}[neighbour_registers $next in [expr {$depth + 1}]]
      } elseif {$direction eq "out" && [$next isOutputSignal]} {
        lappend found {*}[neighbour_registers $next out [expr {$depth + 1}]]
      }
    }
  }
  lsort -unique $found
}

# REPORTS
# Each stage leaves metrics.rpt, one figure a line as NAME VALUE, for the top's scripts, and timing.rpt with
# the worst paths.
proc stage_report {stage {extra {}}} {
  set folder [stage_dir $stage]
  set metrics [open $folder/metrics.rpt w]

  # Timing
  foreach corner {slow fast} {
    puts $metrics [format "setup_wns_%s_ns %.3f" $corner [worst_slack -max -corner $corner]]
    puts $metrics [format "setup_tns_%s_ns %.3f" $corner [total_negative_slack -max -corner $corner]]
    puts $metrics [format "hold_wns_%s_ns %.3f" $corner [worst_slack -min -corner $corner]]
    puts $metrics [format "hold_tns_%s_ns %.3f" $corner [total_negative_slack -min -corner $corner]]
  }

  # Area
  set block [ord::get_db_block]
  set cell_area 0.0
  set hold_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  puts $metrics "cells $cells"
  puts $metrics [format "cell_area_um2 %.0f" $cell_area]
  puts $metrics [format "hold_buffer_area_um2 %.0f" $hold_area]
  puts $metrics [format "hold_buffer_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]]
  puts $metrics [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]

  # Clock tree at the slow corner
  set registers {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in [concat $::sram_masters sg13g2_slgcp_1]} continue
    dict set registers [get_full_name $inst] [clock_arrival $pin slow]
  }
  set arrivals [dict values $registers]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  puts $metrics "clock_registers [llength $arrivals]"
  puts $metrics [format "insertion_min_slow_ns %.3f" $earliest]
  puts $metrics [format "insertion_max_slow_ns %.3f" $latest]
  puts $metrics [format "insertion_mean_slow_ns %.3f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $metrics [format "skew_slow_ns %.3f" [expr {$latest - $earliest}]]
  set output_arrivals {}
  foreach port [get_ports -filter "direction == output"] {
    foreach register [port_registers [get_full_name $port]] {
      if {[dict exists $registers $register]} {
        lappend output_arrivals [dict get $registers $register]
      }
    }
  }
  if {[llength $output_arrivals]} {
    puts $metrics [format "output_register_max_slow_ns %.3f" [tcl::mathfunc::max {*}$output_arrivals]]
  }

  # Memories against their registers
  set lines {}
  set worst_late -1e9
  set worst_early 1e9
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
    set times [lmap register [lsort -unique $neighbours] {
      if {![dict exists $registers $register]} continue
      dict get $registers $register
    }]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match {[AB]_CLK} $name]} continue
      set memory [clock_arrival [get_pins "[$inst getName]/$name"] slow]
      set lead_min [expr {[tcl::mathfunc::min {*}$times] - $memory}]
      set lead_max [expr {[tcl::mathfunc::max {*}$times] - $memory}]
      set worst_late [expr {max($worst_late, -$lead_min)}]
      set worst_early [expr {min($worst_early, -$lead_max)}]
      lappend lines [format "%-70s %-5s %7.3f %5d %7.3f %7.3f" [$inst getName] $name $memory [llength $times] $lead_min $lead_max]
    }
  }
  # A memory is clocked at least lead_min and at most lead_max before its registers. Both must lie between 0
  # and 0.3 ns.
  puts $metrics [format "memory_lead_min_slow_ns %.3f" [expr {-$worst_late}]]
  puts $metrics [format "memory_lead_max_slow_ns %.3f" [expr {-$worst_early}]]
  foreach {name value} $extra {
    puts $metrics "$name $value"
  }
  close $metrics

  set memories [open $folder/memory_clocks.rpt w]
  puts $memories [format "%-70s %-5s %7s %5s %7s %7s" memory pin arrival regs lead_min lead_max]
  puts $memories [join $lines \n]
  close $memories

  report_worst_slack -max -digits 3 > $folder/timing.rpt
  report_tns -digits 3 >> $folder/timing.rpt
  report_worst_slack -min -digits 3 >> $folder/timing.rpt
  report_clock_latency -digits 3 >> $folder/timing.rpt
  report_clock_skew -digits 3 >> $folder/timing.rpt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $folder/timing.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $folder/timing.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/timing.rpt
  report_design_area
}

proc port_registers {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend found [plain_name $inst]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[neighbour_registers $input in 6]
        }
      }
    }
  }
  return $found
}

# Nets of a clock tree from a root net down through buffers and inverters, not through clock gates.
proc tree_nets {root} {
  set nets [list $root]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# Buffers and inverters of the clock trees below every clock port, behind the clock gates too.
proc clock_tree_buffers {} {
  set block [ord::get_db_block]
  set roots {}
  foreach name $::clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend roots [$bterm getNet]
    }
  }
  set found {}
  while {[llength $roots]} {
    set roots [lassign $roots root]
    foreach net [tree_nets $root] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} $master]} {
          lappend found $inst
        } elseif {[$iterm isInputSignal] && $master eq "sg13g2_slgcp_1"} {
          lappend roots [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  lsort -unique $found
}

# ROUTING COUNTS
# Tracks over the adjusted capacity, summed over the gcell edges of a congestion report. They eat into the
# reserve that the layer adjustments keep and stay within the tracks that the edges have.
# The router writes the report only where some gcell edge eats into the adjustments' reserve, and stops with
# an error where an edge has too few tracks. A route that returned and left no report therefore has no such
# edge, so the caller removes any old report before routing.
proc congestion_overflow {path} {
  if {![file exists $path]} {
    puts "no gcell edge over the reserve: the router wrote no $path"
    return 0
  }
  set file [open $path]
  set total 0
  foreach line [split [read $file] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr total $tracks
    }
  }
  close $file
  return $total
}

# Violations that the router left, from its own report. A missing report is an error, as it can not be told
# from a clean route.
proc drc_count {path} {
  if {![file exists $path]} {
    error "the router wrote no violation report: $path"
  }
  set file [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

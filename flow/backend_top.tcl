# STAGE REPORT, TOP
# metrics.rpt holds one figure a line as NAME VALUE, timing.rpt the worst paths of both corners. The clock
# budget of each corner is written by clock_top.tcl in a session of its own.
proc top_stage_report {stage {extra {}}} {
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
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts $metrics "cells $cells"
  puts $metrics [format "cell_area_um2 %.0f" $cell_area]
  puts $metrics [format "hold_buffer_area_um2 %.0f" $hold_area]
  puts $metrics [format "hold_buffer_share_pct %.2f" [expr {100 * $hold_area / $cell_area}]]

  # Clock of the top's own registers at the slow corner
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    if {"clk_sym" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    lappend times [clock_arrival $pin slow]
  }
  puts $metrics [format "top_insertion_min_slow_ns %.3f" [tcl::mathfunc::min {*}$times]]
  puts $metrics [format "top_insertion_max_slow_ns %.3f" [tcl::mathfunc::max {*}$times]]
  puts $metrics [format "top_skew_slow_ns %.3f" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  foreach tap [get_pins -of_objects [get_cells -filter "ref_name == sfs_corr"] -filter "name == clk_sym"] {
    puts $metrics [format "tap_%s_slow_ns %.3f" [get_full_name [$tap instance]] [clock_arrival $tap slow]]
  }
  foreach {name value} $extra {
    puts $metrics "$name $value"
  }
  close $metrics

  set report $folder/timing.rpt
  report_worst_slack -max -digits 3 > $report
  report_tns -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_design_area
}

# PARTITION TREE
# The partition's view gives its own tree from clk_sym to its registers as the least and greatest clock tree
# path, each a table over the slew at clk_sym. Returns both at the given slew, interpolated.
proc partition_tree {corner slew} {
  set view [open [partition_view lib $corner]]
  set lines [split [read $view] \n]
  close $view
  set result {}
  foreach kind {min max} {
    set at [lsearch -regexp $lines "timing_type : ${kind}_clock_tree_path;"]
    if {$at < 0} {
      error "the partition's $corner view has no ${kind}_clock_tree_path on clk_sym"
    }
    set table [lsearch -regexp -start $at -inline $lines {values\(}]
    set template [lsearch -regexp -start $at -inline $lines {cell_rise\(}]
    regexp {cell_rise\(([^)]*)\)} $template -> name
    set index_at [lsearch -regexp -start [lsearch -regexp $lines "lu_table_template\\($name\\)"] $lines {index_1\(}]
    regexp {"([^"]*)"} [lindex $lines $index_at] -> index
    regexp {"([^"]*)"} $table -> values
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# PORTS FROM THE CLOCK PIN
# The front end and the carrier loop see the clk_sym pin, so the symbol stream's and the strobe's setup is
# also repaired with their port delays counted from the pin. Hold stays counted from the mean arrival: from
# the pin every input would need about 1.5 ns of delay cells at the slow corner, so the inputs' hold checks
# are set aside for this repair alone. The inputs' hold from the pin has a repair of its own below. The repair
# only adds and enlarges cells, because from the pin the paths from the test inputs look about 2 ns shorter than
# they are.
set symbol_ports {s_axis_tvalid s_axis_tdata* s_axis_tready m_axis_tvalid m_axis_tdata* m_axis_tready sof_strobe}

proc read_constraints_from_pin {mode} {
  set ::clock_tree_built 0
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set_false_path -hold -from [all_inputs]
}

proc read_constraints_from_mean {mode} {
  unset_path_exceptions -hold -from [all_inputs]
  read_built_constraints $mode
}

proc symbol_port_slack {} {
  set slacks {}
  foreach port [get_ports $::symbol_ports] {
    set slack [get_property $port slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      lappend slacks $slack
    }
  }
  if {![llength $slacks]} {
    error "no symbol port is timed"
  }
  tcl::mathfunc::min {*}$slacks
}

proc repair_ports_from_pin {mode} {
  read_constraints_from_pin $mode
  puts [format "symbol ports from the pin: worst setup slack %.3f ns" [symbol_port_slack]]
  repair_timing -setup -skip_size_down -skip_buffer_removal
  puts [format "symbol ports from the pin: worst setup slack %.3f ns after repair" [symbol_port_slack]]
  read_constraints_from_mean $mode
}

# INPUT HOLD FROM THE CLOCK PIN
# The front end launches the symbol stream from the pin's edge with no minimum delay, while the input
# registers take it about 2 ns later. These inputs get delay cells from a hold repair in a constraint set of
# its own. In it the minimum input delays count from the pin, and the maximum ones keep the launch at each
# clock's mean arrival, as signed off, because the setup repair that runs inside the hold repair would
# otherwise spend the 2 ns on every input path (scan_mode's resets lost 1.5 ns that way). Every other input
# keeps no hold check in this set, and the SDC that sign-off reads still counts from the mean arrival.
# The delay cells are about 2.4 times slower at the slow corner than at the fast one, so each 0.01 ns of hold
# margin from the pin costs about 0.024 ns of the inputs' setup. The margin below splits that window.
set pin_hold_ports {s_axis_tvalid s_axis_tdata* m_axis_tready}
set pin_hold_margin 0.13

proc other_inputs {} {
  set held [lmap port [get_ports $::pin_hold_ports] {get_full_name $port}]
  set others {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $held} {
      lappend others $port
    }
  }
  return $others
}

# A figure from the timer's full report of the worst path from a port at one corner.
proc path_figure {side port corner pattern} {
  with_output_to_variable text {
    report_checks -path_delay $side -from $port -corner $corner -digits 4
  }
  if {![regexp -line $pattern $text -> value]} {
    error "no $side path from [get_full_name [lindex $port 0]] at the $corner corner"
  }
  return $value
}

# The SDC's set_input_delay, with each -max delay moved by its clock's launch offset. The delay is the one
# argument that is a number.
proc set_input_delay_late {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  if {"-max" in $args && [dict exists $::launch_offsets $clock]} {
    foreach index [lsearch -all -regexp $args {^-?[0-9.]+$}] {
      if {[lindex $args [expr {$index - 1}]] in {-clock -reference_pin}} continue
      lset args $index [expr {[lindex $args $index] + [dict get $::launch_offsets $clock]}]
      break
    }
  }
  uplevel 1 [list set_input_delay_as_given {*}$args]
}

# Called with the mean-referenced constraints loaded, which give the launch of each clock's inputs.
proc read_input_hold_from_pin {mode} {
  set launch_pattern {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock network delay}
  set ::launch_offsets [dict create \
    clk_sym [path_figure max [get_ports s_axis_tvalid] slow $launch_pattern] \
    clk_apb [path_figure max [get_ports apb_psel] slow $launch_pattern]]
  set ::clock_tree_built 0
  rename set_input_delay set_input_delay_as_given
  rename set_input_delay_late set_input_delay
  try {
    read_constraints $mode
  } finally {
    rename set_input_delay set_input_delay_late
    rename set_input_delay_as_given set_input_delay
  }
  set_propagated_clock [all_clocks]
  set_false_path -hold -from [other_inputs]
}

proc read_input_hold_from_mean {mode} {
  unset_path_exceptions -hold -from [other_inputs]
  read_built_constraints $mode
}

# Worst slack of the paths from the held inputs at one corner.
proc input_slack {side corner} {
  path_figure $side [get_ports $::pin_hold_ports] $corner {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)}
}

proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# The repair pads in whole delay cells and overshoots the margin by up to 0.15 ns at the fast corner, which
# the inputs' setup pays 2.4 times over. Each new cell is therefore stepped down the delay ladder for as long
# as every hold check through it keeps the margin at both corners.
set delay_ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}

proc hold_through {name corner} {
  with_output_to_variable text {
    report_checks -path_delay min -through [get_pins $name/X] -corner $corner -digits 4
  }
  if {![regexp -line {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    return -1e9
  }
  return $slack
}

proc trim_input_delay {names} {
  set steps 0
  foreach name $names {
    set inst [get_cells $name]
    set index [lsearch -exact $::delay_ladder [get_property $inst ref_name]]
    if {$index < 0} continue
    while {$index + 1 < [llength $::delay_ladder]} {
      replace_cell $inst [lindex $::delay_ladder [expr {$index + 1}]]
      if {min([hold_through $name slow], [hold_through $name fast]) < $::pin_hold_margin} {
        replace_cell $inst [lindex $::delay_ladder $index]
        break
      }
      incr index
      incr steps
    }
  }
  puts "inputs from the pin: $steps steps down the delay ladder"
}

# Returns the number of delay cells added, and leaves the mean-referenced constraints loaded. The cells are
# held, because the later setup repairs see only the hold check from the mean arrival, which they do not need,
# and would take them out again.
proc repair_inputs_from_pin {mode} {
  read_input_hold_from_pin $mode
  set before [hold_cells]
  puts [format "inputs from the pin: hold %.3f (slow), %.3f (fast) ns" \
    [input_slack min slow] [input_slack min fast]]
  repair_timing -hold -hold_margin $::pin_hold_margin -setup_margin $::setup_margin
  set added {}
  foreach name [hold_cells] {
    if {$name ni $before} {
      lappend added $name
    }
  }
  trim_input_delay $added
  if {[llength $added]} {
    set_dont_touch [get_cells $added]
  }
  puts [format "inputs from the pin: hold %.3f (slow), %.3f (fast) ns after %d cells" \
    [input_slack min slow] [input_slack min fast] [llength $added]]
  read_input_hold_from_mean $mode
  puts [format "inputs from the mean arrival: setup %.3f (slow), hold %.3f (fast) ns" \
    [input_slack max slow] [input_slack min fast]]
  return [llength $added]
}

# Figures of the held inputs for the stage reports: hold from the pin, setup from the mean arrival.
proc input_figures {mode} {
  set setup [input_slack max slow]
  read_input_hold_from_pin $mode
  set figures [list input_hold_pin_slow_ns [format %.3f [input_slack min slow]] \
    input_hold_pin_fast_ns [format %.3f [input_slack min fast]] input_setup_slow_ns [format %.3f $setup]]
  read_input_hold_from_mean $mode
  return $figures
}

# PORT BUFFERS
# Every port must meet a buffer of its own. A setup repair may split a port's net and hang logic on it beside
# the buffer (rst_sym_n lost its buffer that way), so the port nets are held once they are buffered.
proc signal_ports {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $::clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

# Ports whose net has a load (an input) or a driver (an output) that is not a buffer, delay cell or diode.
proc bare_ports {} {
  set found {}
  foreach port [signal_ports] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net eq "NULL"} continue
    set input [expr {[get_property $port direction] eq "input"}]
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^sg13g2_(buf|dlygate|antenna)} [$master getName]]} continue
      lappend found [get_full_name $port]
      break
    }
  }
  return $found
}

proc hold_port_buffers {} {
  foreach name [bare_ports] {
    set net [get_nets -of_objects [get_ports $name]]
    set buffer [string map {[ _ ] {}} $name]_port
    unset_dont_touch $net
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name $buffer -net_name ${buffer}_net
    puts "port buffer added on $name"
  }
  foreach port [signal_ports] {
    set_dont_touch [get_nets -of_objects $port]
  }
}

# WIDE-LINE KEEP-OUT
# Along each long edge of a supply strap wider than the kit's wide-line width, a routing obstruction as wide as
# the wide-line spacing less the layer's own spacing, which the router keeps from the obstruction. Returns the
# number of obstructions made.
proc keep_out_wide_straps {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $::wide_strap_layer]
  set band [expr {$::wide_strap_spacing - [microns [$layer getSpacing]]}]
  if {$band <= 0} {
    error "wide-line spacing $::wide_strap_spacing um is not above the layer's own spacing"
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::wide_strap_layer} continue
        set x1 [microns [$wire xMin]]
        set y1 [microns [$wire yMin]]
        set x2 [microns [$wire xMax]]
        set y2 [microns [$wire yMax]]
        if {min($x2 - $x1, $y2 - $y1) <= $::wide_strap_width} continue
        if {$x2 - $x1 >= $y2 - $y1} {
          set bands [list [list $x1 [expr {$y1 - $band}] $x2 $y1] [list $x1 $y2 $x2 [expr {$y2 + $band}]]]
        } else {
          set bands [list [list [expr {$x1 - $band}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $band}] $y2]]
        }
        foreach box $bands {
          lassign $box bx1 by1 bx2 by2
          odb::dbObstruction_create $block $layer [dbu $bx1] [dbu $by1] [dbu $bx2] [dbu $by2]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    error "no $::wide_strap_layer strap is wider than $::wide_strap_width um"
  }
  return $count
}

# PARTITION FILL KEEP-OUT
# Each partition's GDS holds floating TopMetal2 fill in bands between the lines of the top's straps (see
# partition_fill_bands in flow/common.tcl); its abstract does not show it, since the grid generator would then
# take the whole partition as blocked on TopMetal2 and drop the straps over it. A routing obstruction over each
# band, partition_fill_keepout wider than the fill on every side, keeps the top's TopMetal2 wires at the kit's fill
# spacing, with the router's own spacing to the obstruction. Returns the number of obstructions made.
proc keep_out_partition_fill {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer TopMetal2]
  set margin [expr {round($::partition_fill_keepout * 1000)}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "sfs_corr"} continue
    set box [$inst getBBox]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    foreach band [partition_fill_bands $width $height] {
      lassign $band x1 y1 x2 y2
      set x1 [expr {max($x1 - $margin, 0) / 1000.0}]
      set y1 [expr {max($y1 - $margin, 0) / 1000.0}]
      set x2 [expr {min($x2 + $margin, round($width * 1000)) / 1000.0}]
      set y2 [expr {min($y2 + $margin, round($height * 1000)) / 1000.0}]
      if {[$inst getOrient] in {R0 MX}} {
        set left [expr {[$box xMin] + [dbu $x1]}]
        set right [expr {[$box xMin] + [dbu $x2]}]
      } else {
        set left [expr {[$box xMax] - [dbu $x2]}]
        set right [expr {[$box xMax] - [dbu $x1]}]
      }
      if {[$inst getOrient] in {R0 MY}} {
        set bottom [expr {[$box yMin] + [dbu $y1]}]
        set top [expr {[$box yMin] + [dbu $y2]}]
      } else {
        set bottom [expr {[$box yMax] - [dbu $y2]}]
        set top [expr {[$box yMax] - [dbu $y1]}]
      }
      odb::dbObstruction_create $block $layer $left $bottom $right $top
      incr count
    }
  }
  if {$count == 0} {
    error "no partition fill band to keep out"
  }
  return $count
}

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set port_name sof_strobe
set repeater_cell [setting REPEATER sg13g2_buf_8]
set what_if [setting WHAT_IF ""]
set wire_margin [setting WIRE_MARGIN 1.15]
set report [setting REPORT ""]
if {$report eq ""} {
  cannot_run "REPORT is not set"
}
set work_dir [file rootname $report]
file delete -force $report $work_dir
file mkdir $work_dir

# WIRE MODEL
# The kit's RC fit is read in a separate interpreter that only records its commands, so that nothing of it
# reaches this session's timer.
proc signal_wire_rc {path} {
  if {![file exists $path]} {
    cannot_run "$path does not exist"
  }
  set reader [interp create]
  $reader eval {
    set signal {}
    proc set_layer_rc {args} {}
    proc set_wire_rc {args} {
      if {"-signal" in $args} {
        set ::signal [dict create resistance [dict get [lrange $args 1 end] -resistance] \
          capacitance [dict get [lrange $args 1 end] -capacitance]]
      }
    }
  }
  if {[catch {$reader eval [list source $path]} message]} {
    cannot_run "$path does not read: $message"
  }
  set signal [$reader eval {set signal}]
  interp delete $reader
  if {$signal eq ""} {
    cannot_run "$path sets no signal wire"
  }
  return $signal
}

set kit_wire [signal_wire_rc $platform_dir/setRC.tcl]
set ohm_per_um [expr {[dict get $kit_wire resistance] * 1e3 * $wire_margin}]
set pf_per_um [expr {[dict get $kit_wire capacitance] * $wire_margin}]

set derates {}
set sdc_file [open $project_dir/constraints/sfs_top.sdc]
set sdc_text [read $sdc_file]
close $sdc_file
foreach kind {cell_delay net_delay} {
  if {![regexp "set_timing_derate -late -$kind (\\S+)" $sdc_text -> value] || ![string is double -strict $value]} {
    cannot_run "the top's constraints set no late derate of the $kind"
  }
  dict set derates $kind $value
}

# FLAT DESIGN
read_flat_design slow
read_flat_constraints func pin
require_clock_tree clk_sym
puts "first repeater on $port_name, slow corner, slack from the clk_sym pin"

# PORT DRIVER
set port [get_ports -quiet $port_name]
if {$port eq ""} {
  cannot_run "the top has no port $port_name"
}
set port_net [get_nets -quiet -of_objects $port]
set drivers [expr {$port_net eq "" ? {} : [get_pins -quiet -of_objects $port_net -filter "direction == output"]}]
if {[llength $drivers] != 1} {
  cannot_run "$port_name is driven by [llength $drivers] cell pins, not one"
}
set driver_pin [lindex $drivers 0]
set driver [get_property $driver_pin instance]
set driver_name [get_full_name $driver]
set layout_cell [get_property $driver ref_name]
set driver_inputs [get_pins -of_objects $driver -filter "direction == input"]
if {[llength $driver_inputs] != 1} {
  cannot_run "$driver_name ($layout_cell) has [llength $driver_inputs] inputs, and only a buffer or inverter can be modelled"
}
set input_pin_name [get_property [lindex $driver_inputs 0] lib_pin_name]
set output_pin_name [get_property $driver_pin lib_pin_name]
figure "port driver" "$driver_name ($layout_cell)"

proc lib_cell {name} {
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] != 1} {
    cannot_run "the slow Liberty has no single cell $name"
  }
  return $cell
}

proc input_capacitance {name} {
  set pins [get_lib_pins -quiet -of_objects [lib_cell $name] -filter "direction == input"]
  set value [expr {[llength $pins] == 1 ? [get_property [lindex $pins 0] capacitance] : ""}]
  if {![string is double -strict $value]} {
    cannot_run "no input capacitance of $name"
  }
  return $value
}

proc timed {value what} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    cannot_run "no $what"
  }
  return $value
}

# SLACK FROM THE CLK_SYM PIN
# The constraints load the pin with 10 fF. The repeater's own input takes their place from here on, so the
# margin counts from a repeater at the pin.
set budget_slack [timed [get_property $port slack_max] "setup slack at $port_name"]
figure "slack at the pin, constraints' load" "[ns $budget_slack] ns"
set repeater_load [input_capacitance $repeater_cell]
set_load -pin_load $repeater_load $port

set drivers_timed {}
foreach cell [list $layout_cell {*}$what_if] {
  if {[dict exists $drivers_timed $cell]} continue
  if {$cell ne [get_property $driver ref_name]} {
    replace_cell $driver [lib_cell $cell]
  }
  set input [get_pins $driver_name/$input_pin_name]
  dict set drivers_timed $cell [dict create \
    slack [timed [get_property $port slack_max] "setup slack at $port_name with $cell"] \
    rise [timed [get_property $input slew_max_rise] "rising slew at $driver_name with $cell"] \
    fall [timed [get_property $input slew_max_fall] "falling slew at $driver_name with $cell"]]
  set label [expr {$cell eq $layout_cell ? "$cell, layout" : "$cell, what-if"}]
  figure "slack with the repeater at the pin, $label" "[ns [dict get $drivers_timed $cell slack]] ns"
}

# WIRE IN THE BLOCK
# The extracted network from the driver to the pin is kept as it is, coupling capacitance to ground.
proc block_wire {spef_path net_name port_name} {
  set file [open $spef_path]
  set text [read $file]
  close $file
  set scales {PF 1.0 FF 1e-3 OHM 1.0 KOHM 1e3}
  if {![regexp {\n\*C_UNIT\s+(\S+)\s+(PF|FF)} $text -> c_value c_unit]
      || ![regexp {\n\*R_UNIT\s+(\S+)\s+(OHM|KOHM)} $text -> r_value r_unit]} {
    cannot_run "no capacitance or resistance unit in $spef_path"
  }
  set c_scale [expr {$c_value * [dict get $scales $c_unit]}]
  set r_scale [expr {$r_value * [dict get $scales $r_unit]}]

  set key $net_name
  if {[regexp "\n\\*(\\d+) [string map {[ \\[ ] \\]} $net_name]\n" $text -> index]} {
    set key *$index
  }
  set start [string first "\n*D_NET $key " $text]
  if {$start < 0} {
    cannot_run "$spef_path has no entry for net $net_name"
  }
  set end [string first "\n*END" $text $start]
  set lines [split [string range $text $start+1 $end] \n]

  set section ""
  set driver_node ""
  set port_node ""
  set caps {}
  set resistors {}
  foreach line [lrange $lines 1 end] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$line in {*CONN *CAP *RES}} {
      set section $line
      continue
    }
    set fields [split [regsub -all {\s+} $line " "] " "]
    switch -- $section {
      *CONN {
        lassign $fields kind node direction
        if {$kind eq "*P" && $node eq $port_name} {
          set port_node $node
        } elseif {$kind eq "*I" && $direction eq "O"} {
          lappend driver_node $node
        } else {
          cannot_run "unexpected connection on $net_name: $line"
        }
      }
      *CAP {
        if {[llength $fields] == 3} {
          lassign $fields -> node value
        } elseif {[llength $fields] == 4} {
          lassign $fields -> first second value
          set node [expr {[own_node $first $key $port_node $driver_node] ? $first : $second}]
        } else {
          cannot_run "unparsed line on $net_name: $line"
        }
        add_to caps $node [expr {$value * $c_scale}]
      }
      *RES {
        if {[llength $fields] != 4} {
          cannot_run "unparsed line on $net_name: $line"
        }
        lassign $fields -> first second value
        lappend resistors [list $first $second [expr {$value * $r_scale}]]
      }
      default {
        cannot_run "unparsed line on $net_name: $line"
      }
    }
  }
  if {[llength $driver_node] != 1 || $port_node eq "" || [llength $resistors] == 0} {
    cannot_run "the entry of $net_name in $spef_path is not one driver's wire to the port"
  }
  dict create driver $driver_node port $port_node caps $caps resistors $resistors
}

proc add_to {variable key value} {
  upvar 1 $variable values
  set sum [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
  dict set values $key [expr {$sum + $value}]
}

proc own_node {node key port_node driver_node} {
  expr {$node eq $port_node || $node eq $driver_node || [string match $key:* $node]}
}

set block [block_wire $::env(TOP_SPEF) [get_full_name $port_net] $port_name]
set block_capacitance [tcl::mathop::+ {*}[dict values [dict get $block caps]]]
set block_resistance [tcl::mathop::+ {*}[lmap resistor [dict get $block resistors] {lindex $resistor 2}]]
figure "wire from the driver to the pin" "[format %.1f $block_resistance] ohm, [format %.2f [expr {$block_capacitance * 1e3}]] fF"
figure "wire to the repeater, per um" \
  "[format %.3f $ohm_per_um] ohm, [format %.4f [expr {$pf_per_um * 1e3}]] fF (kit's signal wire x $wire_margin)"

# REPEATED WIRE
# Every driver and length gets its own copy of driver, wire and repeater in one small design, each fed with
# the slews that the driver's input has in the layout and loaded with the next repeater.
set length_step 10.0               ;# um
set longest 2000.0                 ;# um
set segment_length 25.0            ;# um, one RC section of the wire
set lengths {}
for {set step 0} {$step * $length_step <= $longest + 1e-6} {incr step} {
  lappend lengths [expr {$step * $length_step}]
}
set cells [dict keys $drivers_timed]

set netlist [open $work_dir/strobe_wire.v w]
set spef [open $work_dir/strobe_wire.spef w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"strobe_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set ports {}
set body {}
foreach cell $cells cell_index [lsearch -all $cells *] {
  foreach length $lengths length_index [lsearch -all $lengths *] {
    set name ${cell_index}_$length_index
    lappend ports source_$name sink_$name
    append body "  wire wire_$name;\n"
    append body "  $cell driver_$name (.$input_pin_name\(source_$name), .$output_pin_name\(wire_$name));\n"
    append body "  $repeater_cell repeater_$name (.A(wire_$name), .X(sink_$name));\n"

    set node_names [dict create [dict get $block driver] driver_$name:$output_pin_name]
    set count 0
    foreach node [dict keys [dict get $block caps]] {
      if {![dict exists $node_names $node]} {
        dict set node_names $node wire_$name:[incr count]
      }
    }
    set caps [dict create]
    dict for {node value} [dict get $block caps] {
      dict set caps [dict get $node_names $node] $value
    }
    set resistors [lmap resistor [dict get $block resistors] {
      lassign $resistor first second value
      list [dict get $node_names $first] [dict get $node_names $second] $value
    }]

    set sections [expr {max(1, int(ceil($length / $segment_length - 1e-9)))}]
    set previous [dict get $node_names [dict get $block port]]
    for {set section 1} {$section <= $sections} {incr section} {
      set next [expr {$section == $sections ? "repeater_$name:A" : "wire_$name:[incr count]"}]
      set piece [expr {$length / $sections}]
      lappend resistors [list $previous $next [expr {max($piece * $ohm_per_um, 1e-3)}]]
      foreach node [list $previous $next] {
        add_to caps $node [expr {$piece * $pf_per_um / 2}]
      }
      set previous $next
    }

    puts $spef "*D_NET wire_$name [format %.6g [tcl::mathop::+ {*}[dict values $caps]]]"
    puts $spef "*CONN\n*I driver_$name:$output_pin_name O\n*I repeater_$name:A I\n*CAP"
    set id 0
    dict for {node value} $caps {
      puts $spef "[incr id] $node [format %.6g $value]"
    }
    puts $spef "*RES"
    set id 0
    foreach resistor $resistors {
      puts $spef "[incr id] [join [lrange $resistor 0 1]] [format %.6g [lindex $resistor 2]]"
    }
    puts $spef "*END\n"
  }
}
puts $netlist "module strobe_wire ([join $ports {, }]);"
foreach port $ports {
  puts $netlist "  [expr {[string match source_* $port] ? "input" : "output"}] $port;"
}
puts -nonewline $netlist $body
puts $netlist "endmodule"
close $netlist
close $spef

if {[catch {
  read_verilog $work_dir/strobe_wire.v
  link_design strobe_wire
  read_spef $work_dir/strobe_wire.spef
} message]} {
  cannot_run "the repeated wire does not build: $message"
}
# Only the ports' own nets may go without parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line]
      || [regexp {^(source_\d+_\d+|repeater_\d+_\d+/X)$} $line]} continue
  cannot_run "the repeated wire lacks parasitics at $line"
}
create_clock -name reference -period 10.0
set_input_delay 0 -clock reference [all_inputs]
set_load -pin_load $repeater_load [all_outputs]
set_timing_derate -late -cell_delay [dict get $derates cell_delay]
set_timing_derate -late -net_delay [dict get $derates net_delay]
foreach cell $cells cell_index [lsearch -all $cells *] {
  set inputs [get_ports source_${cell_index}_*]
  set_input_transition -rise [dict get $drivers_timed $cell rise] $inputs
  set_input_transition -fall [dict get $drivers_timed $cell fall] $inputs
}

# DELAY AND MARGIN
# The added delay is the worse of the two edges at the repeater's output, against a repeater at the pin.
set results {}
foreach cell $cells cell_index [lsearch -all $cells *] {
  set slack [dict get $drivers_timed $cell slack]
  set start {}
  set rows {}
  foreach length $lengths length_index [lsearch -all $lengths *] {
    set output [get_pins repeater_${cell_index}_$length_index/X]
    set arrivals [list [timed [get_property $output arrival_max_rise] "rising arrival at $length um with $cell"] \
      [timed [get_property $output arrival_max_fall] "falling arrival at $length um with $cell"]]
    if {$start eq ""} {
      set start $arrivals
    }
    set added [tcl::mathfunc::max {*}[lmap arrival $arrivals first $start {expr {$arrival - $first}}]]
    lappend rows [list $length $added [expr {$slack - $added}]]
  }
  dict set results $cell $rows
}

# The distance at which the margin falls to a level, between the two lengths that bracket it.
proc distance {rows level} {
  lassign [lindex $rows 0] previous_length -> margin
  if {$margin < $level} {
    return ""
  }
  foreach row [lrange $rows 1 end] {
    lassign $row length -> next_margin
    if {$next_margin < $level} {
      return [expr {$previous_length + ($length - $previous_length) * ($margin - $level) / ($margin - $next_margin)}]
    }
    set previous_length $length
    set margin $next_margin
  }
  return ""
}

set summary {}
foreach cell $cells {
  set rows [dict get $results $cell]
  set slack [dict get $drivers_timed $cell slack]
  set label [expr {$cell eq $layout_cell ? "$cell, layout" : "$cell, what-if"}]
  set problems {}
  foreach name {"largest distance" "distance keeping half the margin"} level [list 0.0 [expr {$slack / 2}]] {
    set value [distance $rows $level]
    if {$value eq ""} {
      lappend problems "$name: the margin is below [ns $level] ns at the pin or above it at $longest um"
      continue
    }
    dict set summary $cell $name $value
    figure "$name, $label" "[format %.0f $value] um"
  }
  verdict "distances to the first repeater with $label" $problems
}

# REPORT
set table_step 100.0               ;# um
set file [open $report w]
puts $file "First repeater on $port_name, slow corner, slack from the clk_sym pin"
puts $file "Port driver $driver_name ($layout_cell), repeater $repeater_cell"
puts $file [format "Wire %.3f ohm/um, %.4f fF/um (kit's signal wire x %s), late derate %s on cells and %s on nets" \
  $ohm_per_um [expr {$pf_per_um * 1e3}] $wire_margin [dict get $derates cell_delay] [dict get $derates net_delay]]
puts $file "Block wire from the driver to the pin [format %.1f $block_resistance] ohm, [format %.2f [expr {$block_capacitance * 1e3}]] fF"
puts $file "Slack at the pin with the constraints' load [ns $budget_slack] ns\n"
set header [format "%-12s" "length (um)"]
foreach cell $cells {
  set tag [expr {$cell eq $layout_cell ? "" : " what-if"}]
  append header [format " | %-30s" "$cell$tag added / margin (ns)"]
}
puts $file $header
foreach length $lengths length_index [lsearch -all $lengths *] {
  if {abs(fmod($length, $table_step)) > 1e-6} continue
  set line [format "%-12.0f" $length]
  foreach cell $cells {
    lassign [lindex [dict get $results $cell] $length_index] -> added margin
    append line [format " | %-30s" "[ns $added] / [ns $margin]"]
  }
  puts $file $line
}
puts $file ""
foreach cell $cells {
  set tag [expr {$cell eq $layout_cell ? "layout" : "what-if"}]
  set line [format "%-14s %-8s slack with the repeater at the pin %s ns" $cell $tag [ns [dict get $drivers_timed $cell slack]]]
  dict for {name value} [expr {[dict exists $summary $cell] ? [dict get $summary $cell] : {}}] {
    append line [format ", %s %.0f um" $name $value]
  }
  puts $file $line
}
close $file

finish "first repeater on $port_name"

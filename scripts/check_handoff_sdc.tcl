package require json

proc cannot_run {message} {
  puts "FAIL: cannot run: $message"
  exit 1
}

proc required {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_run "$variable is not set"
  }
  return $::env($variable)
}

proc setting {variable fallback} {
  expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $fallback}
}

proc existing {path} {
  if {![file exists $path]} {
    cannot_run "missing file $path"
  }
  return $path
}

set handoff [file normalize [required HANDOFF]]
set level [required LEVEL]
set mode [required MODE]
set corner [required CORNER]
set context [expr {$level eq "sfs_corr" ? [required CONTEXT] : ""}]
set tolerance 0.001                ;# ns, twice the rounding of sign-off's item texts
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $corner_names $corner]} {
  cannot_run "unknown corner $corner"
}
set corner_name [dict get $corner_names $corner]
set folder $handoff/$level
set label [join [concat $level $mode $context $corner] _]
set sdc [file normalize [setting SDC $folder/sdc/$label.sdc]]

# SIGN-OFF FIGURES
# Worst setup and hold over every endpoint, and at the output ports, for this mode and corner.
set report_file [existing [required SIGNOFF_REPORT]]
set channel [open $report_file]
set report [json::json2dict [read $channel]]
close $channel
# A revision of a level has a sign-off configuration of its own name (RUN_NAME).
set run_name [setting RUN_NAME [expr {$level eq "sfs_corr" ? "sfs_corr-$context" : $level}]]
if {[dict get $report name] ne $run_name} {
  cannot_run "$report_file is the report of [dict get $report name], not of $run_name"
}
set expected {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_${corner_name}_ns
  if {![dict exists $report figures $key]} {
    cannot_run "the sign-off report has no figure $key"
  }
  dict set expected $side [dict get $report figures $key]
}
set items {}
if {[dict exists $report checks slack items]} {
  set items [dict get $report checks slack items]
}
foreach side {output_setup output_hold} {
  foreach item $items {
    if {[dict get $item name] ne "$side/$mode/$corner_name"} continue
    if {![regexp {^(-?[0-9.eE+-]+) ns} [dict get $item text] -> value] || ![string is double -strict $value]} {
      cannot_run "unparsed sign-off item [dict get $item name]: [dict get $item text]"
    }
    dict set expected $side $value
  }
  if {![dict exists $expected $side]} {
    cannot_run "the sign-off report has no item $side/$mode/$corner_name"
  }
}

# STAND-ALONE FILE
# The SDC is first evaluated in a safe interpreter that knows only SDC commands and object queries, so that a
# call of a procedure defined elsewhere, a variable, a source or a file path is found before the timer reads it.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_gating_check set_clock_sense set_sense
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_timing_derate set_load set_driving_cell set_input_transition
  set_max_transition set_max_capacitance set_max_fanout set_operating_conditions set_ideal_network
}
set object_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set named_files {}
proc note_words {command args} {
  foreach word $args {
    if {[regexp {^[/~]|\.(sdc|tcl|lib|v|spef|json)$} $word]} {
      lappend ::named_files "$command $word"
    }
  }
  return $command
}
existing $sdc
set channel [open $sdc]
set text [read $channel]
close $channel
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ne "list"} {
    $reader hide $command
  }
}
foreach command [concat $sdc_commands $object_queries] {
  $reader alias $command note_words $command
}
if {[catch {$reader eval $text} message]} {
  cannot_run "$sdc does not stand alone: $message"
}
interp delete $reader
if {[llength $named_files]} {
  cannot_run "$sdc names files: [lrange $named_files 0 4]"
}

# FRESH SESSION
# Only the hand-off's netlist, parasitics, partition views and this SDC are read, with the kit's memory views and
# the cell Liberty that the flow and sign-off read (CELL_LIB_DIR).
set cell_dir [setting CELL_LIB_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty [existing $cell_dir/sg13g2_stdcell_$corner_name.lib]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty [existing $sram_dir/${master}_[dict get $sram_corner_names $corner].lib]
}
if {$level eq "sfs_top"} {
  read_liberty [existing $handoff/sfs_corr/sfs_corr_$corner.lib]
}
read_verilog [existing $folder/$level.v]
link_design $level

# Any message while the SDC is read fails the check, because a query that matches nothing drops a budget or its
# reference pin without an error.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$failed} {
  cannot_run "reading $sdc failed: $message"
}
if {[string trim $messages] ne ""} {
  cannot_run "reading $sdc gave messages: [lrange [split [string trim $messages] \n] 0 4]"
}
read_spef [existing $folder/${level}_$corner.spef]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FIGURES
proc port_worst {ports side} {
  set worst ""
  foreach port $ports {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack]} {
      cannot_run "no $side slack at [get_full_name $port]"
    }
    if {abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set measured [dict create \
  setup [worst_slack -max] \
  hold [worst_slack -min] \
  output_setup [port_worst [all_outputs] max] \
  output_hold [port_worst [all_outputs] min]]

puts "$label against [file tail [file dirname $report_file]], tolerance $tolerance ns"
puts [format "     %-14s %12s %12s %10s" figure sign-off hand-off difference]
set problems {}
dict for {name value} $expected {
  set found [dict get $measured $name]
  if {$found eq "" || ![string is double -strict $found]} {
    puts [format "     %-14s %12.6f %12s" $name $value missing]
    lappend problems "$name missing"
    continue
  }
  set difference [expr {$found - $value}]
  puts [format "     %-14s %12.6f %12.6f %10.6f" $name $value $found $difference]
  if {abs($difference) > $tolerance} {
    lappend problems "$name [format %.6f $found] ns against [format %.6f $value] ns"
  }
}
if {[llength $problems]} {
  puts "FAIL: $label differs from sign-off: [join $problems {, }]"
  exit 1
}
puts "PASS: $label"
exit 0

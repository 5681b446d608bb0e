source [file join [file dirname [file normalize [info script]]] check_common.tcl]

# The symbol reset clears the APB side's ready synchronizer at any time. Its output may reach one register of
# clk_apb alone, the state machine's copy, so that every other register sees one settled value. Sign-off's
# crossing check does not follow a reset through a register's clear, so this check traces the synchronizer's
# output in func to every timing endpoint that it reaches.
set database [required_file DATABASE]
set source_pattern [setting SOURCE_REGISTER {u_sym_ready.stage2*}]
set allowed_pattern [setting ALLOWED_ENDPOINT {u_apb_if.sym_ready_q*/D}]

read_db $database
read_timing slow
read_constraints func
puts "endpoints of $source_pattern in $database, in func"

# SOURCE
set sources [get_cells -quiet $source_pattern]
if {[llength $sources] != 1} {
  cannot_run "$source_pattern matches [llength $sources] cells, not one"
}
set output [get_pins -quiet -of_objects $sources -filter "direction == output"]
if {[llength $output] != 1} {
  cannot_run "[get_full_name $sources] has [llength $output] outputs, not one"
}
figure "source" [get_full_name $output]

# ENDPOINTS
# Scan data pins are left out, since scan_en holds them off in func.
set paths [find_timing_paths -through $output -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set endpoints {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  if {[regexp {/SCD$} $pin]} continue
  lappend endpoints $pin
}
set endpoints [lsort -unique $endpoints]
if {[llength $endpoints] == 0} {
  cannot_run "[get_full_name $output] reaches no endpoint"
}
figure "endpoints" [llength $endpoints]

set problems {}
set allowed 0
foreach pin $endpoints {
  if {[string match $allowed_pattern $pin]} {
    incr allowed
    figure "  allowed" $pin
  } else {
    lappend problems "$pin takes the ready synchronizer's output"
  }
}
if {$allowed != 1} {
  lappend problems "$allowed endpoints match $allowed_pattern, not one"
}
verdict "ready synchronizer reaches $allowed_pattern alone" $problems
finish "reset crossing into clk_apb"

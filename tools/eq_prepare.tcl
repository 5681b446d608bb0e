lassign $argv level synth netlist folder scan
set libraries [lrange $argv 5 end]
file mkdir $folder/in

# INPUTS
file copy -force $synth/stages $folder/in/stages
if {!$scan} {
  file copy -force $synth/reference.v $synth/reference.v.boxes $folder/in/
  file copy -force $netlist $folder/in/netlist.v
}

# INPUTS WITH SCAN
# A netlist with stitched chains is compared in functional mode: scan_out leaves the reference and a copy of the
# netlist, and the test inputs are held low.
if {$scan} {
  set handle [open [dict get {sfs_corr designs/sfs_corr.json sfs_top design.json} $level]]
  regexp {"files"\s*:\s*\[([^\]]*)\]} [read $handle] -> listed
  close $handle
  set sources [lmap {-> file} [regexp -all -inline {"([^"]+)"} $listed] {set file}]
  set boxes [expr {$level eq "sfs_top" ? {--blackbox sfs_corr} : {}}]
  exec gatesyn ref --top $level --ignore-assertions {*}[concat {*}[lmap library $libraries {list --lib $library}]] {*}$boxes \
    --remove-port scan_out -o $folder/in/reference.v {*}$sources 2>@stderr
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  set header "module $level\\s*\\(\[^;\]*;"
  if {![regexp -indices $header $text span]} {
    error "$netlist: no module $level"
  }
  set head [string range $text {*}$span]
  regsub {,\s*scan_out\s*\)} $head ")" head
  regsub {\(\s*scan_out\s*,} $head "(" head
  regsub {,\s*scan_out\s*,} $head "," head
  set text [string replace $text {*}$span $head]
  if {![regsub {output\s+(\[\d+:\d+\]\s+)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    error "$netlist: no output scan_out"
  }
  set handle [open $folder/in/netlist.v w]
  puts -nonewline $handle $text
  close $handle
}

# JOB
set clocks [dict get {sfs_corr {clk_sym} sfs_top {clk_sym clk_apb}} $level]
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$level'"
puts $job "verilog_design2_top: '$level'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  # The pulse rule cannot judge crossings between clk_sym and clk_apb; the constraints bound them instead.
  puts $job "control_rule: off"
}
if {$scan} {
  puts $job "constants: {scan_en: 0, scan_mode: 0}"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
close $job

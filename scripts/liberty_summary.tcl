lassign $argv folder platform_revision revision
set cases [lrange $argv 3 end]
if {$folder eq "" || $platform_revision eq "" || $revision eq "" || [llength $cases] == 0} {
  puts "FAIL: cannot run: usage: liberty_summary.tcl FOLDER PLATFORM_REVISION REVISION CASE .."
  exit 1
}

# SESSION RESULTS
# Each log must end its session with the result line and the line that names the revision it read.
proc result {folder case revision} {
  set path $folder/${case}_$revision.log
  if {![file exists $path]} {
    return [list error "no log $path"]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regexp -line {^FAIL: cannot run: (.*)$} $text -> message]} {
    return [list error "$revision session cannot run: $message"]
  }
  if {![regexp -line "^TIMED \\S+ with cell Liberty [string map {. \\.} $revision], " $text]} {
    return [list error "$revision session did not finish with cell Liberty $revision ([file tail $path])"]
  }
  set found [regexp -all -inline -line {^RESULT .*$} $text]
  if {[llength $found] != 1} {
    return [list error "[llength $found] result lines in [file tail $path]"]
  }
  set values [lrange [lindex $found 0] 5 8]
  foreach value $values {
    if {![string is double -strict $value]} {
      return [list error "unparsed result line in [file tail $path]: [lindex $found 0]"]
    }
  }
  return [list ok $values]
}

proc signed {value} {
  format %+.3f $value
}

# TABLE
puts [format "%-28s %9s %9s %8s   %9s %9s %8s   %9s" case "setup" "setup" delta "hold" "hold" delta "TNS"]
puts [format "%-28s %9s %9s %8s   %9s %9s %8s   %9s" "" $platform_revision $revision "" $platform_revision $revision "" $revision]
set verdicts {}
set failures 0
foreach case $cases {
  lassign [result $folder $case $platform_revision] old_status old
  lassign [result $folder $case $revision] new_status new
  set problems {}
  foreach status [list $old_status $new_status] values [list $old $new] {
    if {$status ne "ok"} {
      lappend problems $values
    }
  }
  if {[llength $problems] == 0} {
    lassign $old old_setup old_setup_total old_hold old_hold_total
    lassign $new setup setup_total hold hold_total
    puts [format "%-28s %9s %9s %8s   %9s %9s %8s   %9s" $case \
      [signed $old_setup] [signed $setup] [signed [expr {$setup - $old_setup}]] \
      [signed $old_hold] [signed $hold] [signed [expr {$hold - $old_hold}]] [signed $setup_total]]
    if {$setup < 0} {
      lappend problems "setup slack [signed $setup] ns, TNS [signed $setup_total] ns with cell Liberty $revision"
    }
    if {$hold < 0} {
      lappend problems "hold slack [signed $hold] ns, TNS [signed $hold_total] ns with cell Liberty $revision"
    }
  } else {
    puts [format "%-28s %9s" $case "not timed"]
  }
  lappend verdicts $case $problems
}

# VERDICTS
puts ""
foreach {case problems} $verdicts {
  if {[llength $problems] == 0} {
    puts "PASS $case"
    continue
  }
  incr failures
  puts "FAIL $case"
  foreach problem $problems {
    puts "     $problem"
  }
}
if {$failures} {
  puts "FAIL: $failures of [llength $cases] cases of timing with cell Liberty $revision failed"
  exit 1
}
puts "PASS: [llength $cases] cases of timing with cell Liberty $revision"
exit 0

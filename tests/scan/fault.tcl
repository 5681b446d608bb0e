lassign $argv kind source target
set file [open $source]
set text [read $file]
close $file

set flops [regexp -all -indices -inline {\ssg13g2_sdf\w+\s+(?:\\\S+|\S+)\s*\([^;]*\);} $text]
if {[llength $flops] < 200} {
  error "$source holds only [llength $flops] scan flops"
}

proc pin_range {text flop pin} {
  lassign $flop first last
  if {![regexp -indices -start $first "\\.$pin\\((\[^()\]*)\\)" $text -> range] || [lindex $range 1] > $last} {
    error "no $pin connection in [string range $text $first [expr {$first + 80}]]"
  }
  return $range
}

set first [lindex $flops 99]
set second [lindex $flops 199]

# The SCD connections of the 100th and 200th scan flops are exchanged, or the 100th one's SCE is tied low.
switch $kind {
  swap {
    set range_a [pin_range $text $first SCD]
    set range_b [pin_range $text $second SCD]
    set net_a [string range $text {*}$range_a]
    set net_b [string range $text {*}$range_b]
    set text [string replace $text {*}$range_b $net_a]
    set text [string replace $text {*}$range_a $net_b]
    puts "SCD of flops 100 and 200 exchanged: $net_a and $net_b"
  }
  enable {
    set range [pin_range $text $first SCE]
    puts "SCE of flop 100 tied low, was [string range $text {*}$range]"
    set text [string replace $text {*}$range "1'b0"]
  }
  default {
    error "usage: fault.tcl swap|enable NETLIST BROKEN_NETLIST"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file

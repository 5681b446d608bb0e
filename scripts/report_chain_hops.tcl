set script_dir [file dirname [file normalize [info script]]]
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]

# FLAT STEP
# Times the assembled design, as the flat check does, and writes the worst path through each chain_out pin of
# every partition copy to FLAT_HOPS.
if {$step eq "flat"} {
  source $script_dir/flat_design.tcl
  set flat_hops [setting FLAT_HOPS ""]
  if {$flat_hops eq ""} {
    cannot_run "FLAT_HOPS is not set"
  }

  read_flat_design slow
  read_flat_constraints func mean
  require_clock_tree clk_sym

  set lines [list [list basis $::env(TOP_SPEF) $::env(CORR_SPEF)]]
  set untimed {}
  foreach inst $partitions {
    set pins [get_pins -quiet $inst/chain_out_*]
    if {[llength $pins] == 0} {
      cannot_run "$inst has no chain_out pins"
    }
    foreach pin $pins {
      set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
      if {[llength $paths] == 0} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        cannot_run "no slack on the path through [get_full_name $pin]: '$slack'"
      }
      set end [get_full_name [get_property $path endpoint]]
      set points [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
      lappend lines [list bit $inst [get_property $pin name] [partition_of [get_property $path endpoint]] $slack $end $points]
    }
  }
  figure "chain_out pins timed" [expr {[llength $lines] - 1}]
  verdict "every chain_out pin is on a timed path" $untimed

  set file [open $flat_hops w]
  puts $file [join $lines \n]
  close $file
  puts "wrote $flat_hops"
  finish "flat timing of the peak chain"
}

if {$step ne "layout"} {
  puts "FAIL: cannot run: STEP is flat or layout, not '$step'"
  exit 1
}

# LAYOUT STEP
# Reads the flat step's paths, the placed top and partition, the sign-off runs of the four contexts and the
# budgets of this checkout, and judges each hop.
source $script_dir/check_common.tcl

set partitions {u_corr_nw u_corr_ne u_corr_sw u_corr_se}
set contexts {ne se sw nw}
set report [setting REPORT ""]
if {$report eq ""} {
  cannot_run "REPORT is not set"
}

# PATHS FROM THE FLAT STEP
set flat_file [open [required_file FLAT_HOPS]]
set flat_lines [split [string trim [read $flat_file]] \n]
close $flat_file
set basis ""
set bits {}
foreach line $flat_lines {
  if {[catch {llength $line} count] || $count == 0} {
    cannot_run "unparsed line of FLAT_HOPS: $line"
  }
  switch -- [lindex $line 0] {
    basis {
      set basis [lrange $line 1 end]
    }
    bit {
      if {$count != 7 || ![string is double -strict [lindex $line 4]]} {
        cannot_run "unparsed line of FLAT_HOPS: $line"
      }
      lappend bits [lrange $line 1 end]
    }
    default {
      cannot_run "unparsed line of FLAT_HOPS: $line"
    }
  }
}
if {$basis eq "" || [llength $bits] == 0} {
  cannot_run "FLAT_HOPS holds no timed chain pins"
}

# CHAIN ORDER
# Every copy drives exactly one next copy or the top, and exactly one copy, the head, is driven by none.
set hops {}
foreach bit $bits {
  dict lappend hops [lindex $bit 0] $bit
}
set order {}
set driven {}
dict for {from hop_bits} $hops {
  set targets [lsort -unique [lmap bit $hop_bits {lindex $bit 2}]]
  if {[llength $targets] != 1} {
    cannot_run "the chain_out pins of $from lead to [join $targets {, }]"
  }
  if {[lindex $targets 0] eq $from} {
    cannot_run "the chain_out pins of $from lead back into it"
  }
  dict set order $from [lindex $targets 0]
  lappend driven [lindex $targets 0]
}
set heads {}
set tails {}
foreach inst [dict keys $order] {
  if {$inst ni $driven} {
    lappend heads $inst
  }
  if {[dict get $order $inst] eq "top"} {
    lappend tails $inst
  }
}
if {[dict size $order] != 4 || [llength $heads] != 1 || [llength $tails] != 1} {
  cannot_run "the chain is not four copies in a row ending in the top: $order"
}
set chain [lindex $heads 0]
while {[lindex $chain end] ne "top"} {
  lappend chain [dict get $order [lindex $chain end]]
  if {[llength $chain] > 5} {
    cannot_run "the chain loops: $chain"
  }
}

proc context_of {inst} {
  string range $inst [string length u_corr_] end
}

# SIGN-OFF RUNS
# The boundary slacks are the setup slacks at the slow corner in func. A chain_out port's slack is its own. A
# chain_in port's is the worst of the endpoints whose worst path starts there. Where a worse path from elsewhere
# hides a chain_in path at the same endpoint, that path is not seen, which makes the check stricter.
proc signoff_timing {context} {
  set run [required_file SIGNOFF_[string toupper $context]]
  set folder $run/timing/func/[dict get $::corner_names slow]
  foreach name {sta.tsv effective.sdc} {
    if {![file exists $folder/$name]} {
      cannot_run "the sign-off run $run has no $folder/$name"
    }
  }

  set file [open $folder/effective.sdc]
  set text [read $file]
  close $file
  if {![regexp {\ncreate_clock -name clk_sym -period (\S+) } $text -> period]
      || ![regexp {\nset_clock_uncertainty -setup (\S+) clk_sym\n} $text -> uncertainty]} {
    cannot_run "no clk_sym period or setup uncertainty in $folder/effective.sdc"
  }
  set budgets {in {} out {}}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay .*\{?chain_(in|out)_} $line]} continue
    if {[string match "* -min *" $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk_sym\}\] -max .*\[get_ports \{(chain_(in|out)_\S+)\}\]$} \
            $line -> direction value port side]
        || ![string is double -strict $value] || ($direction eq "input") != ($side eq "in")} {
      cannot_run "unparsed line of $folder/effective.sdc: $line"
    }
    dict lappend budgets $side $value
  }
  foreach side {in out} {
    set values [lsort -unique -real [dict get $budgets $side]]
    if {[llength $values] != 1} {
      cannot_run "the chain_$side ports of $run have [llength $values] budgets: $values"
    }
    dict set budgets $side [lindex $values 0]
  }

  set in_slack ""
  set out_slack ""
  set file [open $folder/sta.tsv]
  while {[gets $file line] >= 0} {
    if {![string match "slack\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
      close $file
      cannot_run "unparsed line of $folder/sta.tsv: $line"
    }
    lassign $fields -> side kind -> slack end start
    if {$side ne "max"} continue
    if {$kind eq "output setup" && [string match chain_out_* $end]} {
      set out_slack [expr {$out_slack eq "" ? $slack : min($out_slack, $slack)}]
    } elseif {$kind eq "setup" && [string match chain_in_* $start]} {
      set in_slack [expr {$in_slack eq "" ? $slack : min($in_slack, $slack)}]
    }
  }
  close $file
  if {$in_slack eq "" || $out_slack eq ""} {
    cannot_run "$folder/sta.tsv has no setup slack from a chain_in port or at a chain_out port"
  }
  dict create run $run period $period uncertainty $uncertainty budgets $budgets in $in_slack out $out_slack
}

set signoff {}
foreach context $contexts {
  dict set signoff $context [signoff_timing $context]
}

# BUDGETS OF THIS CHECKOUT
# The context file is read in an interpreter of its own, whose delay commands only note their -max values.
proc checkout_budgets {context} {
  set interp [interp create]
  $interp eval [list set context_name $context]
  $interp eval {
    set sym_clock {-clock clk_sym}
    set budgets {}
    proc sdc_setting {name fallback} {
      expr {$name eq "CONTEXT" ? $::context_name : $fallback}
    }
    proc get_ports {pattern} {
      return $pattern
    }
    proc note {side arguments} {
      set index [lsearch -exact $arguments -max]
      if {$index >= 0} {
        dict set ::budgets [lindex $arguments end] [lindex $arguments [expr {$index + 1}]]
      }
    }
    proc set_input_delay {args} {
      note in $args
    }
    proc set_output_delay {args} {
      note out $args
    }
  }
  set path $::project_dir/constraints/sfs_corr_context.sdc
  if {[catch {$interp eval [list source $path]} message]} {
    interp delete $interp
    cannot_run "constraints/sfs_corr_context.sdc does not read for context $context: $message"
  }
  set noted [$interp eval {set budgets}]
  interp delete $interp
  foreach side {in out} {
    if {![dict exists $noted chain_${side}_*] || ![string is double -strict [dict get $noted chain_${side}_*]]} {
      cannot_run "constraints/sfs_corr_context.sdc gives no chain_$side budget in context $context"
    }
  }
  dict create in [dict get $noted chain_in_*] out [dict get $noted chain_out_*]
}

set checkout {}
foreach context $contexts {
  dict set checkout $context [checkout_budgets $context]
}

# LAYOUTS
# The top is the main design, the partition a database of its own, placed into the top's frame by each copy's
# orientation.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [kit_view $master lef]
}
read_lef [required_file CORR_LEF]
read_def [required_file TOP_DEF]
set top [ord::get_db_block]

set corr_db [odb::dbDatabase_create]
odb::read_lef $corr_db $tech_lef
odb::read_lef $corr_db $cell_lef
foreach master $sram_masters {
  odb::read_lef $corr_db [kit_view $master lef]
}
odb::read_def [$corr_db getTech] [required_file CORR_DEF]
set corr [[$corr_db getChip] getBlock]
set corr_die [$corr getDieArea]
if {[$corr getDbUnitsPerMicron] != [$top getDbUnitsPerMicron]} {
  cannot_run "the partition's layout and the top's have different database units"
}

set frames {}
foreach inst $partitions {
  set copy [$top findInst $inst]
  if {$copy eq "NULL"} {
    cannot_run "the top's layout has no $inst"
  }
  set box [$copy getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$width != [$corr_die dx] || $height != [$corr_die dy]} {
    cannot_run "$inst is [microns $width] x [microns $height] um in the top, the partition's die [microns [$corr_die dx]] x [microns [$corr_die dy]] um"
  }
  set orient [$copy getOrient]
  if {$orient ni {R0 MX MY R180}} {
    cannot_run "$inst is placed in $orient"
  }
  dict set frames $inst [list $orient [$box xMin] [$box yMin]]
}

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# A pin of the flat path, in the top's frame (dbu).
proc location {pin} {
  set split [string last / $pin]
  set owner [partition_of_name $pin]
  set name [string range $pin 0 [expr {$split - 1}]]
  if {$owner ne "top"} {
    set name [string range $name [string length $owner/] end]
  }
  set block [expr {$owner eq "top" ? $::top : $::corr}]
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} {
    cannot_run "no cell $name in the layout of [expr {$owner eq "top" ? "the top" : "the partition"}]"
  }
  set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  if {$term eq "NULL"} {
    cannot_run "no pin $pin in the layout"
  }
  set box [$term getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  if {$owner eq "top"} {
    return [list $x $y]
  }
  lassign [dict get $::frames $owner] orient left bottom
  set x [expr {$x - [$::corr_die xMin]}]
  set y [expr {$y - [$::corr_die yMin]}]
  if {$orient in {MY R180}} {
    set x [expr {[$::corr_die dx] - $x}]
  }
  if {$orient in {MX R180}} {
    set y [expr {[$::corr_die dy] - $y}]
  }
  list [expr {$left + $x}] [expr {$bottom + $y}]
}

proc partition_of_name {pin} {
  foreach inst $::partitions {
    if {[string match $inst/* $pin]} {
      return $inst
    }
  }
  return top
}

proc term_location {term} {
  set box [$term getBBox]
  list [$box xCenter] [$box yCenter]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# TOP WIRES
# From a copy's chain_out pin through the top's repeaters to the loads that are not repeaters: the next copy's
# chain_in pin, or the first cells of the top.
proc top_route {from pin_name} {
  set term [[$::top findInst $from] findITerm $pin_name]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    cannot_run "$from/$pin_name is not connected in the top's layout"
  }
  set net [$term getNet]
  set nets {}
  while {1} {
    lappend nets [$net getName]
    set next ""
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} continue
      set inst [$other getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_antenna* $master]} continue
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      } else {
        lappend loads $other
      }
    }
    if {[llength $loads] > 0} {
      return [list $nets $loads]
    }
    if {$next eq "" || $next eq "NULL"} {
      cannot_run "$from/$pin_name reaches no load in the top"
    }
    set net $next
  }
}

proc routed_lengths {nets} {
  set ::wire_nets $nets
  with_output_to_variable text {report_wire_length -net $::wire_nets -detailed_route}
  set lengths {}
  foreach line [split [string trim $text] \n] {
    if {![regexp {Net (\S+) detailed route wire length: ([0-9.]+)um$} $line -> net length]} {
      cannot_run "unparsed line of the wire length report: $line"
    }
    dict set lengths $net $length
  }
  foreach net $nets {
    if {![dict exists $lengths $net]} {
      cannot_run "no routed length for the top's net $net"
    }
  }
  return $lengths
}

# HOPS
set rows {}
set problems {}
set notes {}
set changed {}
foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
  set hop_bits [dict get $hops $from]
  set worst [lindex [lsort -real -index 3 $hop_bits] 0]
  lassign $worst -> worst_pin -> flat end points

  # Lengths
  set routes {}
  set all_nets {}
  foreach bit $hop_bits {
    set route [top_route $from [lindex $bit 1]]
    dict set routes [lindex $bit 1] $route
    lappend all_nets {*}[lindex $route 0]
  }
  set lengths [routed_lengths [lsort -unique $all_nets]]
  set routed {}
  foreach {pin route} $routes {
    set total 0.0
    foreach net [lindex $route 0] {
      set total [expr {$total + [dict get $lengths $net]}]
    }
    dict set routed $pin $total
  }
  set routed_values [lsort -real [dict values $routed]]

  set out_pin [term_location [[$top findInst $from] findITerm $worst_pin]]
  set loads [lindex [dict get $routes $worst_pin] 1]
  if {$to eq "top"} {
    set first [lsearch -inline -not -glob [lrange $points 1 end] u_corr_*]
    set in_pin [location $first]
  } else {
    set copies [lsearch -all -inline -regexp [lmap load $loads {[$load getInst] getName}] ^$to\$]
    if {[llength $loads] != 1 || [llength $copies] != 1} {
      cannot_run "$from/$worst_pin reaches [llength $loads] loads in the top, not $to alone"
    }
    set in_pin [term_location [lindex $loads 0]]
  }
  set pin_to_pin [microns [distance $out_pin $in_pin]]

  # Register to register along the worst path, through the partition pins.
  set placed 0
  set previous ""
  set previous_owner ""
  foreach pin $points {
    set here [location $pin]
    set owner [partition_of_name $pin]
    if {$previous ne ""} {
      if {$previous_owner eq $from && $owner ne $from} {
        set placed [expr {$placed + [distance $previous $out_pin]}]
        set previous $out_pin
      }
      if {$to ne "top" && $owner eq $to && $previous_owner ne $to} {
        set placed [expr {$placed + [distance $previous $in_pin]}]
        set previous $in_pin
      }
      set placed [expr {$placed + [distance $previous $here]}]
    }
    set previous $here
    set previous_owner $owner
  }
  set placed [microns $placed]

  # Budgets and slacks
  set up [dict get $signoff [context_of $from]]
  set out_run [dict get $up budgets out]
  set out_now [dict get $checkout [context_of $from] out]
  set out_slack [dict get $up out]
  set cycle [expr {[dict get $up period] - [dict get $up uncertainty]}]
  if {$to eq "top"} {
    set in_run 0.0
    set in_now 0.0
    set in_slack 0.0
    set in_text "-"
  } else {
    set down [dict get $signoff [context_of $to]]
    set in_run [dict get $down budgets in]
    set in_now [dict get $checkout [context_of $to] in]
    set in_slack [dict get $down in]
    set in_text "[format %.2f $in_run] / [format %.2f $in_now]"
  }
  set margin_run [expr {$flat - $out_slack - $in_slack}]
  set margin_now [expr {$margin_run + ($out_now - $out_run) + ($in_now - $in_run)}]
  set outside [expr {$out_run + $in_run - ($to eq "top" ? 0 : $cycle) - $margin_run}]

  if {$to eq "top"} {
    set name "[context_of $from] to top"
    set in_slack_text "-"
  } else {
    set name "[context_of $from] to [context_of $to]"
    set in_slack_text [ns $in_slack]
  }
  lappend rows [list $name [format %.0f $pin_to_pin] \
    "[format %.0f [lindex $routed_values 0]]-[format %.0f [lindex $routed_values end]]" [format %.0f $placed] \
    "[format %.2f $out_run] / [format %.2f $out_now]" $in_text [ns $out_slack] $in_slack_text [ns $flat] \
    [ns $margin_run] [ns $margin_now] [ns $outside]]
  if {$margin_now < 0} {
    lappend problems "$name: flat slack [ns $flat] ns is [ns [expr {-$margin_now}]] ns below the boundary slacks under this checkout's budgets"
  }
  if {$margin_run < 0} {
    lappend notes "$name: under the sign-off runs' own budgets the flat slack is [ns [expr {-$margin_run}]] ns below the boundary slacks"
  }
  if {$out_run != $out_now || $in_run != $in_now} {
    lappend changed $name
  }
}

# TABLE
set header {Hop {Pins (um)} {Routed (um)} {Placed (um)} {chain_out run / now} {chain_in run / now} {Slack out} {Slack in} {Flat} {Margin run} {Margin now} {Outside}}
set widths {}
for {set index 0} {$index < [llength $header]} {incr index} {
  set width [string length [lindex $header $index]]
  foreach row $rows {
    set width [expr {max($width, [string length [lindex $row $index]])}]
  }
  lappend widths $width
}
set table {}
foreach row [linsert $rows 0 $header] {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width $cell]
  }
  lappend table [string trimright [join $cells "  "]]
}
set text [list \
  "peak-chain hops, func, slow corner, setup (ns)" \
  "flat basis: [join $basis {, }]" \
  {*}[lmap context $contexts {format "sign-off %s: %s" $context [dict get $signoff $context run]}] \
  "" {*}$table "" \
  "Margin = Flat - Slack out - Slack in. Under this checkout's budgets (now) the slacks move by the budget change." \
  "Outside = the two budgets less the cycle, less the margin: what the layout spends between the two copies." \
  "For the hop into the top it is the budget less the margin: the wire and the top's logic."]
set file [open $report w]
puts $file [join $text \n]
close $file
puts [join $text \n]
if {[llength $changed] > 0} {
  lappend notes "the sign-off runs used other budgets than this checkout at [join $changed {, }]"
}
foreach note $notes {
  puts "NOTE $note"
}

verdict "no chain budget of this checkout is kinder than the layout" $problems
finish "peak-chain hops"

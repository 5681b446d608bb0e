source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl

load_backend place
set SCAN_FREE 1
read_constraints func
set_routing_layers -signal $signal_layers
flow_hook cts_start

# ROWS ABOVE THE MEMORIES
# A flipped row's n-well reaches 0.39 um below the row, and the kit wants 1.8 um of p-well between it and a
# memory's n-well at the memory's edge. The row 2.18 um above the slice 0 sum memory broke that rule 260
# times, so every row that starts within 2.2 um of a memory is cut and its cells are placed again.
cut_rows -halo_width_x $macro_halo -halo_width_y 2.2

# CLOCK GATES
# The placer leaves each hypothesis' clock gate beside its enable register in the inner column, and the
# gated tree then starts with a trunk across the whole slice. Sign-off's extraction put such a tree 0.05 ns
# behind the others. Each gate is moved to the centre of the registers that it clocks.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
    incr sinks
  }
  $inst setLocation [expr {round($x / $sinks)}] [expr {round($y / $sinks)}]
}
detailed_placement
check_placement

# MEMORY CLOCKS
# A memory must be clocked no later than the registers around it and at most 0.3 ns earlier. Balanced as a
# plain sink it lands within the skew on either side, so its clock pins are taken off before the tree is
# built. Afterwards each memory gets a buffer of its own, fed from the tree net of its branch that brings the
# edge memory_lead before the earliest of those registers, a net that is late costing three times one that is
# early. The buffer stands next to that net's loads and drives the wire to the memory, which the tree then
# never sees.
set memory_lead 0.12
set memory_buffer_delay 0.13       ;# slow corner, a buffer driving about 100 um
set memory_reach 200.0             ;# um from the clock pin to a net's nearest load
set fanout_limit 8
set memory_clocks {}
foreach inst [memory_instances] {
  set pins [lmap iterm [$inst getITerms] {
    if {![string match {[AB]_CLK} [[$iterm getMTerm] getName]]} continue
    set iterm
  }]
  lappend memory_clocks [list $inst $pins [[lindex $pins 0] getNet]]
  foreach iterm $pins {
    $iterm disconnect
  }
}

# CLOCK BANDS
# Each slice's memory row is a wall for vertical wires below TopMetal1. A tree built over both sides of it
# crosses the row wherever its clusters fall, and the router takes each crossing round the memories. So every
# clock net gets one buffer for each band between the rows but its driver's own, in the inner column beside
# the wall, and the trees are built below those buffers first. With the slice regions a gated tree lies in
# one band, and only clk_sym, which also clocks free-running registers of every hypothesis, needs a band
# buffer. Without it one of its nets took 2,074 um of wire for a 719 um box, and the skew rose from 0.05 to
# 0.22 ns.
# A memory on the core's south or north edge has logic on one side only and is no wall.
set block [ord::get_db_block]
set core [$block getCoreArea]
set walls {}
set row_east 0.0
foreach inst [memory_instances] {
  set box [$inst getBBox]
  if {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax] - [dbu 4.0]} continue
  regexp {g_hyp\D{0,3}(\d+)} [$inst getName] -> index
  dict set walls $index [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set row_east [expr {max($row_east, [microns [$box xMax]])}]
}
set walls [lsort -real [dict values $walls]]

proc band {y} {
  set band 0
  foreach wall $::walls {
    if {$y > $wall} {
      incr band
    }
  }
  return $band
}

set clock_roots [list [[$block findBTerm clk_sym] getNet]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend clock_roots [[$inst findITerm GCLK] getNet]
  }
}
set band_nets {}
foreach root $clock_roots {
  set driver [concat [$root getBTerms] [lmap iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }]]
  set home [band [microns [[[lindex $driver 0] getBBox] yCenter]]]
  set bands {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    # The gates stay on clk_sym's own tree. Below a band buffer, the band's tree left a gate 0.10 ns behind
    # the band's registers.
    if {[microns [$box xCenter]] > $row_east || [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} continue
    set band [band [microns [$box yCenter]]]
    if {$band != $home} {
      dict lappend bands $band [get_pins "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]
    }
  }
  dict for {band pins} $bands {
    if {$band > $home} {
      set y [expr {[lindex $walls [expr {$band - 1}]] + 60.0}]
    } else {
      set y [expr {[lindex $walls $band] - 60.0}]
    }
    set name [string map {\\ {} [ _ ] _ . _} [$root getName]]_band$band
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -location [list [expr {$row_east + 20.0}] $y] -buffer_name $name -net_name $name]
    lappend band_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
  }
}

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster may take more sinks. Skew is bounded,
# because the builder otherwise spends it on data paths and moves the port registers off the mean arrival.
# With the gates in their slices a bound of 0.15 ns left 0.12 ns of skew on the configuration's longest path,
# which then had +0.26 ns of setup slack against +0.65 ns at 0.08.
# With the two large buffers alone and clusters up to 100 um across, the tree is one or two levels shallower
# and about 0.2 ns faster than with the whole buffer family. The bands are built first, then the gated
# trees, then the root, so that each tree is balanced against those already below it.
set gated_nets [lmap root [lrange $clock_roots 1 end] { $root getName }]
foreach nets [list $band_nets $gated_nets clk_sym] {
  if {![llength $nets]} continue
  clock_tree_synthesis -clk_nets $nets -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -max_skew 0.08 -apply_ndr root_only
}
flow_hook cts_tree

# MEMORY CLOCKS ON THE TREE
read_built_constraints func
estimate_parasitics -placement
set moves [open [stage_dir cts]/memory_moves.rpt w]
foreach entry $memory_clocks {
  lassign $entry inst pins root
  set neighbours {}
  foreach other [$inst getITerms] {
    set name [[$other getMTerm] getName]
    if {[string match *BIST* $name] || [string match *CLK $name]} continue
    if {[$other isInputSignal]} {
      lappend neighbours {*}[neighbour_registers $other in]
    } elseif {[$other isOutputSignal]} {
      lappend neighbours {*}[neighbour_registers $other out]
    }
  }
  set earliest [tcl::mathfunc::min {*}[lmap register [lsort -unique $neighbours] {
    clock_arrival [get_pins $register/CLK] slow
  }]]
  set target [expr {$earliest - $memory_lead - $memory_buffer_delay}]
  set pin_box [[lindex $pins 0] getBBox]
  set best ""
  set best_cost 1e9
  foreach net [tree_nets $root] {
    set loads [lmap other [$net getITerms] {
      if {![$other isInputSignal]} continue
      set other
    }]
    if {[llength $loads] >= $fanout_limit} continue
    set distance 1e9
    foreach load $loads {
      set box [$load getBBox]
      set gap [microns [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]]
      if {$gap < $distance} {
        set distance $gap
        set nearest $box
      }
    }
    if {$distance > $memory_reach} continue
    set load [lindex $loads 0]
    set arrival [clock_arrival [get_pins "[plain_name [$load getInst]]/[[$load getMTerm] getName]"] slow]
    set late [expr {$arrival - $target}]
    set cost [expr {($late > 0 ? 3 * $late : -$late) + 0.0005 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $arrival $distance [microns [$nearest xCenter]] [microns [$nearest yCenter]]]
    }
  }
  if {$best eq ""} {
    error "no tree net with room lies within $memory_reach um of [$inst getName]"
  }
  lassign $best net arrival distance x y
  foreach iterm $pins {
    $iterm connect $net
  }
  set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_clock
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $pins {
    get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"
  }] -location [list $x $y] -buffer_name $name -net_name $name
  puts $moves [format "%s %s arrival %.3f target %.3f distance %.0f" [$inst getName] [$net getName] \
    $arrival $target $distance]
}
close $moves

# The tree is kept out of timing repair, which otherwise resizes and moves its buffers and took the skew from
# 0.07 to 0.29 ns.
foreach inst [clock_tree_buffers] {
  $inst setDoNotTouch 1
}

# PORT BUFFERS
# Every switching port must meet a buffer, so that the top sees one known load and driver at each pin. The
# chain inputs go straight into the compare and scan_out[1] straight to its flop.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
  set direction [$bterm getIoType]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
    if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
      set bare 1
    }
  }
  if {!$bare} continue
  set box [$bterm getBBox]
  set location [list [microns [$box xCenter]] [expr {[microns [$box yCenter]] + 2.0}]]
  set name port_[string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -location $location \
    -buffer_name $name -net_name $name
}

# CONSTRAINTS ON THE TREE
read_built_constraints func
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REPAIR
# The fast corner's hold into the memories' data pins is about 0.4 ns, and the estimate before routing is
# short of what extraction gives, so hold is repaired with a margin.
repair_design -cap_margin 15
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
global_connect
flow_hook cts_end

save_stage cts
estimate_parasitics -placement
stage_report cts

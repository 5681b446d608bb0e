source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/settings_top.tcl

load_backend place {slow}
read_constraints func
set_routing_layers -signal $top_signal_layers -clock $htree_layers
flow_hook htree_start

set block [ord::get_db_block]

# GEOMETRY
# The spine lies between the partitions' pin edges, the root at the centre of the die.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sfs_corr"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set spine_bottom 0.0
set spine_top 1e9
foreach inst $partitions {
  set box [$inst getBBox]
  if {[microns [$box yMin]] < 1.0} {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  }
}
set die [$block getDieArea]
set centre_x [expr {[microns [$die xMin]] + [microns [$die dx]] / 2}]
set core_left [microns [[$block getCoreArea] xMin]]

# The trunk and the arms follow the free TopMetal2 gap nearest the middle of the spine, so they run between
# the grid's straps.
set middle [expr {($spine_bottom + $spine_top) / 2}]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      lappend straps [list [microns [$wire yMin]] [microns [$wire yMax]]]
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]
set trunk_y $middle
set best 1e9
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
  set gap_middle [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
  if {$gap_middle > $spine_bottom && $gap_middle < $spine_top && abs($gap_middle - $middle) < $best} {
    set best [expr {abs($gap_middle - $middle)}]
    set trunk_y $gap_middle
  }
}
puts [format "spine %.2f to %.2f um, trunk at y = %.2f um" $spine_bottom $spine_top $trunk_y]

# SINKS
set clock_net [$block findNet clk_sym]
set taps {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "sfs_corr"} {
    lappend taps $iterm
  } else {
    lappend top_sinks "[plain_name $inst]/[[$iterm getMTerm] getName]"
  }
}
puts "clk_sym: [llength $taps] taps and [llength $top_sinks] sinks of the top"

# BUFFERS
# Each buffer is placed where its branch turns, and the legalizer moves it to the nearest free site.
set htree_cell sg13g2_buf_16
set tap_cell sg13g2_buf_8
set htree_instances {}
set htree_nets {}

# Nets take a suffix, since a netlist reader refuses a net and a cell of one name.
proc add_buffer {name cell loads x y} {
  set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $db_inst rename $name
  set net [[$db_inst findITerm X] getNet]
  $net rename ${name}_net
  $net setSigType CLOCK
  lappend ::htree_instances $db_inst
  lappend ::htree_nets $net
  return $name
}

# One tap buffer beside each partition's clock pin, just inside the spine, so that every H-tree wire ends
# on a buffer.
set row_height [microns [[[ord::get_db] findMaster sg13g2_inv_1] getHeight]]
set arm_loads {west {} east {}}
foreach iterm $taps {
  set inst [$iterm getInst]
  set name [string range [$inst getName] end-1 end]
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  if {$y < $trunk_y} {
    set y [expr {$y + $partition_halo + $row_height}]
  } else {
    set y [expr {$y - $partition_halo - 2 * $row_height}]
  }
  add_buffer htree_tap_$name $tap_cell [list "[$inst getName]/clk_sym"] $x $y
  dict lappend arm_loads [expr {$x < $centre_x ? "west" : "east"}] htree_tap_$name/A
  dict set tap_x [expr {$x < $centre_x ? "west" : "east"}] $x
}

# Each arm ends over its pair of taps, where the stubs turn north and south.
foreach side {west east} {
  add_buffer htree_arm_$side $htree_cell [dict get $arm_loads $side] [dict get $tap_x $side] $trunk_y
}

# The fifth branch starts beside the root and drives the top's own registers and memories.
add_buffer htree_top $htree_cell $top_sinks $centre_x [expr {$trunk_y - $row_height}]
add_buffer htree_root $htree_cell {htree_arm_west/A htree_arm_east/A htree_top/A} $centre_x $trunk_y

# The trunk starts at the west edge, beside the clock port.
add_buffer htree_trunk $htree_cell {htree_root/A} [expr {$core_left + 10.0}] $trunk_y

# LEGALIZE AND HOLD
# The fifth branch's net is left free, since the top's own tree is built below it.
detailed_placement
foreach inst $htree_instances {
  $inst setPlacementStatus FIRM
}
foreach net $htree_nets {
  if {[$net getName] ne "htree_top_net"} {
    set_dont_touch [get_nets [$net getName]]
  }
}
set_dont_touch [get_cells [lmap inst $htree_instances {$inst getName}]]
check_placement

# REPORT
set report [open [stage_dir htree]/htree.rpt w]
puts $report [format "trunk track y %.2f um, spine %.2f to %.2f um" $trunk_y $spine_bottom $spine_top]
puts $report [format "%-18s %-14s %10s %10s %s" instance cell x y loads]
foreach inst $htree_instances {
  lassign [$inst getLocation] x y
  set loads 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  puts $report [format "%-18s %-14s %10.2f %10.2f %d" [$inst getName] [[$inst getMaster] getName] \
    [microns $x] [microns $y] $loads]
}
close $report

flow_hook htree_end
save_stage htree

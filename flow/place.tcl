source [file join [file dirname [info script]] common.tcl]
source $flow_dir/dft.tcl
source $flow_dir/spares.tcl

load_stage pdn slow

# The scan inputs are left free here, so that scan_en gets a buffer tree and the shift paths are timed.
set SCAN_FREE 1
read_constraints func
set_routing_layers -signal $signal_layers
flow_hook place_start

# GLOBAL PLACEMENT
set scan_ports [free_scan_ports]
set block [ord::get_db_block]
if {[llength [$block getRegions]]} {
  # The partition's slice regions hold each hypothesis in its own slice for a first placement. The placer
  # fences every cell out of a region but its members, so the buffers that repair and the clock tree add
  # later could not stand beside their loads. The regions are removed once the cells are in their slices,
  # and an incremental placement then settles the shared logic and the placer's own buffers.
  global_placement -timing_driven -routability_driven -density $place_density
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  global_placement -incremental -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -routability_driven -density $place_density
}

# MEMORY READ REGISTERS
# At the top, global placement can pull a memory's read register round the macro to the spine's far side,
# 300 um of wire from its pin, more than the memory's 64 fF output limit allows. Every register whose data
# input a read-data pin drives is therefore moved under its pin, just past the soft keep-out below the pin
# edge, and the detailed placement below makes it legal. The partition's slice regions already keep its
# registers beside their memories.
if {$level eq "sfs_top"} {
  set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set moved 0
  foreach memory [memory_instances] {
    set edge [microns [[$memory getBBox] yMin]]
    set y [dbu [snap_down [expr {$edge - $pin_keepout - $row_height}] $row_height]]
    foreach pin [$memory getITerms] {
      if {![string match *_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
      set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
      # The timing-driven placement may have put buffers on the pin's net, so they are followed to the register.
      set nets [list [$pin getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {$cell eq $memory || ![$load isInputSignal]} continue
          if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
              }
            }
          } elseif {[regexp {^sg13g2_s?df} $master]} {
            $cell setLocation [expr {$pin_x - [[$cell getMaster] getWidth] / 2}] $y
            incr moved
          }
        }
      }
    }
  }
  puts "memory read registers moved under their pins: $moved"
}

# SCAN CHAINS
# The spare flops take their clocks first, so that they join the chains of their clocks. A flop that a change
# puts to use then stays testable.
connect_spare_clocks [stage_dir place]/spare_clocks.rpt
if {$level eq "sfs_corr"} {
  stitch_scan_chains $scan_ports south [stage_dir place]/chains.rpt
} else {
  stitch_scan_chains $scan_ports west [stage_dir place]/chains.rpt
}

# REPAIR
estimate_parasitics -placement
repair_design
flow_hook place_repair
repair_timing -setup
detailed_placement
check_placement
global_connect

# REPORTS
set folder [stage_dir place]
report_design_area
report_worst_slack -max -digits 3 > $folder/repair.rpt
report_tns -digits 3 >> $folder/repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $folder/repair.rpt
flow_hook place_end
save_stage place

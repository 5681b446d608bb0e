set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
source $flow_dir/settings.tcl

set level $::env(LEVEL)
set build_dir [file normalize $::env(BUILD_DIR)]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# VIEWS
# The kit's own memory views come first. The platform's Liberty of the 256x64 memory gives its read data a
# capacitance limit of 6.4e-14 pF, which no wire meets, where the kit's copy has 0.064 pF.
proc kit_view {master kind {corner ""}} {
  if {$kind eq "lef"} {
    set name $master.lef
  } else {
    set name ${master}_[dict get $::sram_corner_names $corner].lib
  }
  foreach folder [list $::sram_dir/$kind $::platform_dir/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no $kind view of $master"
}

proc partition_view {kind {corner ""}} {
  if {$kind eq "lef"} {
    set path $::build_dir/sfs_corr/abstract/sfs_corr.lef
  } else {
    set path $::build_dir/sfs_corr/abstract/sfs_corr_$corner.lib
  }
  if {![file exists $path]} {
    error "the partition's abstract is missing: $path"
  }
  return $path
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::sram_masters {
    read_lef [kit_view $master lef]
  }
  if {$::level eq "sfs_top"} {
    read_lef [partition_view lef]
  }
}

proc read_timing {corner} {
  read_liberty $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib
  foreach master $::sram_masters {
    read_liberty [kit_view $master lib $corner]
  }
  if {$::level eq "sfs_top"} {
    read_liberty [partition_view lib $corner]
  }
}

proc read_constraints {mode} {
  if {$::level eq "sfs_corr" && ![info exists ::env(CONTEXT)]} {
    set ::env(CONTEXT) ne
  }
  read_sdc $::project_dir/constraints/${::level}_$mode.sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# STAGES
proc stage_dir {stage} {
  file mkdir $::build_dir/$::level/$stage
  return $::build_dir/$::level/$stage
}

proc load_stage {stage corner} {
  set path $::build_dir/$::level/$stage/$::level.odb
  if {![file exists $path]} {
    error "stage $stage has not been run: $path is missing"
  }
  read_db $path
  read_timing $corner
}

proc save_stage {stage} {
  set folder [stage_dir $stage]
  write_db $folder/$::level.odb
  write_def $folder/$::level.def
}

# Scripts of the router's own, if the make include names a folder of them, run at these points.
proc flow_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
  }
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc snap_down {value step} {
  expr {floor($value / $step + 1e-9) * $step}
}

# The spine takes the height that the partitions leave at the aspect ratio, and at least the rows that the
# top's own logic needs.
proc spine_height {partition_width partition_height row_height channel} {
  set free [expr {(2 * $partition_width + $channel) / $::aspect_ratio - 2 * $partition_height}]
  set rows [expr {max($::least_spine_rows, int(ceil($free / $row_height - 1e-6)))}]
  expr {$rows * $row_height}
}

# TOPMETAL2 OVER THE PARTITIONS
# The bands of a partition, in its own frame, in which it fills TopMetal2: the space between the lines on which
# the top's straps may lie (settings.tcl), kept top_strap_fill_space from a strap's edge and partition_fill_edge
# from the partition's edge, at least the kit's minimum fill width tall. Returns {x1 y1 x2 y2} in nm; flow/fill.py
# finds the same bands.
proc partition_fill_bands {width height} {
  set step [expr {round($::strap_pitch * 1000) / 2}]
  set phase [expr {round($::top_strap_phase * 1000)}]
  set clear [expr {round($::top_strap_width * 1000) / 2 + round($::top_strap_fill_space * 1000)}]
  set edge [expr {round($::partition_fill_edge * 1000)}]
  set width [expr {round($width * 1000)}]
  set height [expr {round($height * 1000)}]
  set bands {}
  for {set centre [expr {$phase - $step * ($phase / $step + 1)}]} {$centre < $height} {incr centre $step} {
    set low [expr {max($centre + $clear, $edge)}]
    set high [expr {min($centre + $step - $clear, $height - $edge)}]
    if {$high - $low >= 5000} {
      lappend bands [list $edge $low [expr {$width - $edge}] $high]
    }
  }
  return $bands
}

proc add_blockage {x1 y1 x2 y2 soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  if {$soft} {
    $blockage setSoft
  }
  return $blockage
}

proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::track_pitch_x -y_offset 0 -y_pitch $::track_pitch_y
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc memory_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

# One port or an ascending bus range a line, south to north.
proc read_pin_order {path} {
  set pins {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
      for {set bit $first} {$bit <= $last} {incr bit} {
        lappend pins "$bus\[$bit\]"
      }
    } else {
      lappend pins $line
    }
  }
  close $file
  return $pins
}

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set partitions {u_corr_nw u_corr_ne u_corr_sw u_corr_se}

# A parasitics path may hold {corner} or {corner_name} (slow_1p08V_125C), for views extracted one corner a file.
proc corner_file {variable corner} {
  set names [list \{corner\} $corner \{corner_name\} [dict get $::corner_names $corner]]
  set ::env($variable) [string map $names [setting $variable ""]]
  required_file $variable
}

# CELL_LIB_DIR names another folder of the cell Liberty, such as the PDK's own copy, in place of the platform's.
proc cell_liberty {corner} {
  set path [setting CELL_LIB_DIR $::platform_dir/lib]/sg13g2_stdcell_[dict get $::corner_names $corner].lib
  if {![file exists $path]} {
    cannot_run "no cell Liberty $path"
  }
  return $path
}

# FLAT DESIGN
# The top's netlist holds the partitions as instances of sfs_corr, which the partition's netlist defines, so no
# timing view of the partition is read. Each instance takes the partition's own parasitics.
proc read_flat_design {corner} {
  set top_netlist [required_file TOP_NETLIST]
  set corr_netlist [required_file CORR_NETLIST]
  set top_spef [corner_file TOP_SPEF $corner]
  set corr_spef [corner_file CORR_SPEF $corner]

  read_liberty [cell_liberty $corner]
  foreach master $::sram_masters {
    read_liberty [kit_view $master lib $corner]
  }
  if {[catch {
    read_verilog $corr_netlist
    read_verilog $top_netlist
    link_design sfs_top
  } message]} {
    cannot_run "the netlists do not link: $message"
  }
  foreach inst $::partitions {
    if {[get_cells -quiet $inst] eq ""} {
      cannot_run "the top's netlist has no $inst"
    }
  }

  if {[catch {
    read_spef $top_spef
    foreach inst $::partitions {
      read_spef -path $inst $corr_spef
    }
  } message]} {
    cannot_run "the parasitics do not read: $message"
  }
  set ::estimated [dict create top [file exists [file dirname $top_spef]/estimated] \
    partition [file exists [file dirname $corr_spef]/estimated]]
  dict for {part estimate} $::estimated {
    if {$estimate} {
      puts "NOTE the parasitics of the $part are estimated from placement, not extracted"
    }
  }
  check_annotation
  check_boundary $top_spef $corr_spef
  flow_hook flat_design
}

# Tie cells drive constants, and outputs that drive nothing (the delay memories' A_DOUT) load no wire, so
# neither needs parasitics. An estimate leaves out nets of no length, which are counted but let through in
# the level that was estimated.
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  set counted 0
  set listed 0
  set estimated_gaps 0
  set unloaded 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
      incr counted $count
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin eq "" && [get_ports -quiet $line] eq ""} {
      cannot_run "unparsed line of the annotation report: $line"
    }
    incr listed
    if {$pin ne "" && [string match sg13g2_tie* [get_property [get_property $pin instance] ref_name]]} continue
    set driver [expr {$pin ne "" ? $pin : [get_ports $line]}]
    if {[llength [get_fanout -from $driver -pin_levels 1]] <= 1} {
      incr unloaded
      continue
    }
    set part [expr {$pin ne "" && [partition_of $pin] ne "top" ? "partition" : "top"}]
    if {[dict get $::estimated $part]} {
      incr estimated_gaps
    } else {
      lappend missing $line
    }
  }
  if {$listed != $counted} {
    cannot_run "the annotation report counts $counted drivers and lists $listed"
  }
  figure "drivers without parasitics and loads" $unloaded
  figure "drivers without parasitics in an estimate" $estimated_gaps
  if {[llength $missing] > 0} {
    cannot_run "[llength $missing] drivers have no parasitics, first [lindex $missing 0]"
  }
}

# BOUNDARY NETS
# The annotation report counts a net that crosses into a partition as annotated when either side has
# parasitics, so each side is held to its own file. Every top net at a partition pin needs an entry in the
# top's parasitics, and every partition port one in the partition's.
proc spef_entries {path pattern} {
  set file [open $path]
  set text [read $file]
  close $file
  set names {}
  foreach {-> index name} [regexp -all -inline {\n\*(\d+) (\S+)} $text] {
    dict set names *$index $name
  }
  set found {}
  foreach {-> name} [regexp -all -inline $pattern $text] {
    if {[dict exists $names $name]} {
      set name [dict get $names $name]
    }
    dict set found [string map {\\ {}} $name] 1
  }
  return $found
}

proc check_boundary {top_spef corr_spef} {
  set top_nets [spef_entries $top_spef {\n\*D_NET (\S+)}]
  set corr_ports [spef_entries $corr_spef {\n\*P (\S+)}]
  set missing [dict create top {} partition {}]
  set pins 0
  foreach inst $::partitions {
    foreach pin [get_pins $inst/*] {
      incr pins
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || ![dict exists $top_nets [get_full_name $net]]} {
        dict lappend missing top [get_full_name $pin]
      }
      # A partition input that drives nothing inside (scan_mode) has no net there to extract.
      if {![dict exists $corr_ports [get_property $pin name]]
          && ([get_property $pin direction] ne "input" || [llength [get_fanout -from $pin -pin_levels 1]] > 1)} {
        dict lappend missing partition [get_full_name $pin]
      }
    }
  }
  figure "partition pins" $pins
  dict for {part pins} $missing {
    figure "  without the $part's parasitics" [llength $pins]
    if {[llength $pins] > 0 && ![dict get $::estimated $part]} {
      cannot_run "[llength $pins] partition pins lack the $part's parasitics, first [lindex $pins 0]"
    }
  }
}

# The sign-off helper in the SDC counts port delays from the mean register arrival once the tree is built
# (reference mean). With the flag down they count from the clock's edge at its port (reference pin).
proc read_flat_constraints {mode reference} {
  if {$reference ni {mean pin}} {
    cannot_run "the reference is mean or pin, not '$reference'"
  }
  set ::clock_tree_built [expr {$reference eq "mean"}]
  read_sdc $::project_dir/constraints/sfs_top_$mode.sdc
  set_propagated_clock [all_clocks]
}

proc partition_of {pin} {
  set name [get_full_name $pin]
  foreach inst $::partitions {
    if {[string match $inst/* $name]} {
      return $inst
    }
  }
  return top
}

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set def [required_file DEF]
set output [setting CLOCK_NETS ""]
set constraints [setting CONSTRAINTS_DIR $::project_dir/constraints]
if {$output eq ""} {
  cannot_run "CLOCK_NETS is not set"
}

# CLOCK NETS
# The nets that the tree builder marked as clock, from the root port through the gates to the leaves.
read_physical
read_timing slow
read_def $def
# A net with its driver alone carries no wire and has no parasitics to mix.
set marked [dict create]
set unloaded 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr unloaded
    continue
  }
  dict set marked [string map {\\ {}} [$net getName]] 1
}
figure "nets marked as clock" [dict size $marked]
figure "  without loads, left out" $unloaded
if {[dict size $marked] == 0} {
  cannot_run "no net of $def is marked as clock"
}

# Every net from a register clock pin back to the clock port, through buffers, inverters and clock gates, must be
# marked, or a tree net would time as data in the mixed sets.
if {$level eq "sfs_corr" && ![info exists ::env(CONTEXT)]} {
  set ::env(CONTEXT) ne
}
set ::clock_tree_built 0
read_sdc $constraints/${level}_func.sdc
set problems {}
set pins 0
set traced [dict create]
foreach pin [all_registers -clock_pins] {
  incr pins
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL" && ![dict exists $traced [$net getName]]} {
    set name [string map {\\ {}} [$net getName]]
    dict set traced [$net getName] 1
    if {![dict exists $marked $name]} {
      lappend problems "$name, on the clock path of [get_full_name $pin]"
    }
    set next NULL
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} continue
      foreach input {A CLK} {
        set source [[$term getInst] findITerm $input]
        if {$source ne "NULL"} {
          set next [$source getNet]
          break
        }
      }
    }
    set net $next
  }
}
figure "register clock pins" $pins
figure "nets on their clock paths" [dict size $traced]
verdict "every net on a clock path marked as clock" $problems

set file [open $output.tmp w]
puts $file [join [dict keys $marked] \n]
close $file
file rename -force $output.tmp $output
finish "clock nets of $level"

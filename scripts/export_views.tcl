source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]

set database $::env(DATABASE)
set folder [file normalize $::env(VIEW_DIR)]
set estimate [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)}]
if {![file exists $database]} {
  error "no database at $database"
}
file mkdir $folder
file delete -force $folder/estimated
read_db $database
read_timing slow

# NETLIST
write_verilog $folder/$level.v

# PARASITICS
# The kit has one set of extraction rules, so the same file serves every corner.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $folder/$level.spef
} elseif {$estimate} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $folder/$level.spef
  set marker [open $folder/estimated w]
  puts $marker "parasitics estimated from the placement of $database"
  close $marker
} else {
  error "$database has no routed wires to extract"
}

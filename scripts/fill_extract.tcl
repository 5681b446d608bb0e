source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set def [required_file DEF]
set spef [setting SPEF ""]
set fill_shapes [setting FILL_SHAPES ""]
set reference_pattern [setting REFERENCE_SPEF ""]
if {$spef eq "" || $reference_pattern eq ""} {
  cannot_run "SPEF and REFERENCE_SPEF must be set"
}
set started [clock seconds]

# LAYOUT
# The routed layout as sign-off reads it: the final DEF over the technology, cell, memory and partition LEF. The
# cut resistances stay those of the technology LEF, which are the ones sign-off extracts with.
read_physical
read_def $def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
    cannot_run "cut layer [$layer getName] has no resistance"
  }
}

# FILL AS GROUNDED WIRES
# Each fill rectangle becomes a stripe of VSS, which the extraction counts as ground, so that a signal wire's
# coupling to fill lands in its ground capacitance.
if {$fill_shapes ne ""} {
  if {![file exists $fill_shapes]} {
    cannot_run "no fill shapes at $fill_shapes"
  }
  set ground [$block findNet VSS]
  if {$ground eq "NULL" || ![$ground isSpecial]} {
    cannot_run "the layout has no special net VSS"
  }
  set wire [odb::dbSWire_create $ground ROUTED]
  set counts [dict create]
  set file [open $fill_shapes]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
      cannot_run "unparsed line of $fill_shapes: $line"
    }
    lassign $line name x1 y1 x2 y2
    if {![dict exists $counts $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        cannot_run "$fill_shapes names $name, which is no routing layer"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $wire [dict get $layers $name] $x1 $y1 $x2 $y2 STRIPE
    dict incr counts $name
  }
  close $file
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {![dict exists $counts $name]} {
      cannot_run "$fill_shapes holds no $name fill"
    }
    figure "$name fill rectangles" [dict get $counts $name]
  }
}

# EXTRACTION
# The kit's rules have one corner. Sign-off scales the capacitance of each corner by its SPEF's C_UNIT, and the
# files written here take the same line from sign-off's file of that corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal [string map {\{corner_name\} nominal} $spef]
file mkdir [file dirname $nominal]
write_spef $nominal
set file [open $nominal]
set text [read $file]
close $file
if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
  cannot_run "the extracted parasitics do not count in 1 PF"
}

foreach corner {slow typ fast} {
  set name [dict get $::corner_names $corner]
  set reference [string map [list \{corner_name\} $name] $reference_pattern]
  if {![file exists $reference]} {
    cannot_run "no sign-off parasitics at $reference"
  }
  set file [open $reference]
  set header [read $file 2000]
  close $file
  if {![regexp {\n\*C_UNIT ([0-9.eE+-]+) PF\n} $header -> unit] || ![regexp {\n\*R_UNIT 1 OHM\n} $header]} {
    cannot_run "unparsed units in $reference"
  }
  set path [string map [list \{corner_name\} $name] $spef]
  set file [open $path.tmp w]
  puts -nonewline $file [regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $unit PF\n"]
  close $file
  file rename -force $path.tmp $path
  figure "$corner capacitance unit" "$unit pF"
}
file delete $nominal
puts "extracted $level [expr {$fill_shapes eq "" ? "without" : "with"}] fill in [expr {[clock seconds] - $started}] s"
finish "extraction of $level"

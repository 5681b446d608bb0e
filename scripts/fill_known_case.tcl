source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set folder [file normalize [setting CASE_DIR ""]]
set case [setting CASE beside]
if {$folder eq ""} {
  cannot_run "CASE_DIR is not set"
}
file mkdir $folder

# CASES
# A 100 um Metal2 wire (victim) of 0.2 um width between two ports, and one other shape of the same length: a
# 1 um wide Metal2 wire beside it at the fill's 0.42 um space, or a 2 um wide plate centred over it on Metal3 or
# under it on Metal1. The other shape is first a signal net, then gone, then a VSS stripe in its place as the
# fill is added.
set length 100.0
set width 0.2
set x 20.0
set permittivity [expr {8.854e-3 * 4.1}]
switch -- $case {
  beside {
    set layer Metal2
    set space [setting CASE_SPACE 0.42]
    set other_width 1.0
    set other_x [expr {$x + $width / 2 + $space + $other_width / 2}]
  }
  over - under {
    set layer [expr {$case eq "over" ? "Metal3" : "Metal1"}]
    set other_width 2.0
    set other_x [expr {$x + [setting CASE_OFFSET 0.0]}]
  }
  default {
    cannot_run "CASE is beside, over or under, not '$case'"
  }
}

set widths [dict create Metal1 160 Metal2 200 Metal3 200 Metal4 200 Metal5 200 TopMetal1 1640 TopMetal2 2000]
dict set widths $layer [expr {round($other_width * 1000)}]
set rule "- wide"
dict for {name value} $widths {
  append rule " + LAYER $name WIDTH $value"
}
set def_text [string map [list @X [expr {round($x * 1000)}] @NX [expr {round($other_x * 1000)}] @LAYER $layer \
  @RULE $rule @TOP [expr {round((5 + $length) * 1000)}]] {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fill_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
PINS 4 ;
- victim_in + NET victim + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( @X 5000 ) N ;
- victim_out + NET victim + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + FIXED ( @X @TOP ) N ;
- other_in + NET other + DIRECTION INPUT + USE SIGNAL + LAYER @LAYER ( -100 0 ) ( 100 200 ) + FIXED ( @NX 5000 ) N ;
- other_out + NET other + DIRECTION OUTPUT + USE SIGNAL + LAYER @LAYER ( -100 -200 ) ( 100 0 ) + FIXED ( @NX @TOP ) N ;
END PINS
NONDEFAULTRULES 1 ;
@RULE ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
- VSS + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- victim ( PIN victim_in ) ( PIN victim_out ) + ROUTED Metal2 ( @X 5000 ) ( @X @TOP ) ;
- other ( PIN other_in ) ( PIN other_out ) + NONDEFAULTRULE wide + ROUTED @LAYER ( @NX 5000 ) ( @NX @TOP ) ;
END NETS
END DESIGN
}]
set file [open $folder/fill_case_$case.def w]
puts $file $def_text
close $file

read_physical
read_def $folder/fill_case_$case.def
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

# Total capacitance of the victim, in fF, from a fresh extraction.
proc victim_capacitance {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::folder/${::case}_$name.spef
  set file [open $::folder/${::case}_$name.spef]
  set text [read $file]
  close $file
  set victim victim
  regexp {\n(\*\d+) victim\n} $text -> victim
  if {![regexp "\n\\*D_NET [string map {* \\*} $victim] (\\S+)\n" $text -> total]
      || ![regexp {\n\*C_UNIT 1 PF\n} $text]} {
    cannot_run "the extraction of case $case $name holds no victim net in pF"
  }
  expr {$total * 1000}
}

# THREE NEIGHBORS
set signal_total [victim_capacitance signal]
odb::dbWire_destroy [[$block findNet other] getWire]
set alone_total [victim_capacitance alone]
set stripe [odb::dbSWire_create [$block findNet VSS] ROUTED]
set half [expr {round($other_width * 500)}]
set center [expr {round($other_x * 1000)}]
odb::dbSBox_create $stripe [[ord::get_db_tech] findLayer $layer] [expr {$center - $half}] 5000 \
  [expr {$center + $half}] [expr {round((5 + $length) * 1000)}] STRIPE
set grounded_total [victim_capacitance grounded]
set added [expr {$grounded_total - $alone_total}]
set signal_added [expr {$signal_total - $alone_total}]

figure "victim alone" "[format %.3f $alone_total] fF"
figure "victim with a signal $layer neighbor" "[format %.3f $signal_total] fF"
figure "victim with grounded $layer fill" "[format %.3f $grounded_total] fF"
figure "added by grounded fill" "[format %.3f $added] fF"

# HAND FIGURES
# From the kit's typical interconnect stack: Metal2 0.49 um thick, 0.54 um of oxide (relative permittivity 4.1)
# between Metal2 and each of Metal1 and Metal3. Beside the wire, the parallel plates of the layer's thickness at
# the space, with fringe fields on top. Over or under it, the plates of the victim's width at the oxide's
# thickness as the least, and as the most the victim's whole capacitance to a lone plane at that distance by
# the formula of Sakurai and Tamaru, since the plate can add no more than that.
set problems {}
if {$case eq "beside"} {
  set plate [expr {$permittivity * 0.49 / $space * $length}]
  figure "parallel-plate figure" "[format %.3f $plate] fF"
  if {abs($grounded_total - $signal_total) > 0.01 * $signal_total} {
    lappend problems "grounded fill gives [format %.3f $grounded_total] fF, the signal neighbor [format %.3f $signal_total] fF"
  }
  if {$added < 0.5 * $plate || $added > 2.0 * $plate} {
    lappend problems "grounded fill adds [format %.3f $added] fF, outside half to twice the plate figure"
  }
  verdict "fill at [format %.2f $space] um counted as ground capacitance" $problems
} else {
  set gap 0.54
  set plate [expr {$permittivity * $width / $gap * $length}]
  set plane [expr {$permittivity * (1.15 * $width / $gap + 2.80 * pow(0.49 / $gap, 0.222)) * $length}]
  figure "added by the signal plate" "[format %.3f $signal_added] fF"
  figure "parallel-plate figure" "[format %.3f $plate] fF"
  figure "wire over a lone plane" "[format %.3f $plane] fF"
  if {$added < $plate || $added > $plane} {
    lappend problems "grounded $layer fill adds [format %.3f $added] fF, outside [format %.3f $plate] to [format %.3f $plane] fF"
  }
  # The extractor counts no coupling between signal wires of one direction on different layers, so drawing the
  # fill as signal nets would lose what the grounded stripes keep.
  if {$added < $signal_added - 0.01 * $signal_total} {
    lappend problems "grounded $layer fill adds [format %.3f $added] fF, less than the signal plate's [format %.3f $signal_added] fF"
  }
  verdict "$layer fill $case the wire counted as ground capacitance" $problems
}
finish "known case $case of the fill extraction"

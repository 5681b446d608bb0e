source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set folder [file normalize [setting CASE_DIR ""]]
if {$folder eq ""} {
  cannot_run "CASE_DIR is not set"
}
file mkdir $folder

# CASE
# A 100 um Metal2 wire (victim) between two ports, with a second Metal2 wire of 1 um width (neighbor) beside
# it at the fill's 0.42 um space. The neighbor is first a signal net, then gone, then a VSS stripe in its place
# as the fill is added. A grounded neighbor must add to the victim exactly what the signal neighbor adds as
# coupling.
set length 100.0
set space [setting CASE_SPACE 0.42]
set width 0.2
set neighbor_width 1.0
set x 20.0
set neighbor_x [expr {$x + $width / 2 + $space + $neighbor_width / 2}]
set def_text [string map [list @X [expr {round($x * 1000)}] @NX [expr {round($neighbor_x * 1000)}] \
  @NW [expr {round($neighbor_width * 1000)}] @TOP [expr {round((5 + $length) * 1000)}]] {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fill_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 120000 ) ;
PINS 4 ;
- victim_in + NET victim + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( @X 5000 ) N ;
- victim_out + NET victim + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + FIXED ( @X @TOP ) N ;
- neighbor_in + NET neighbor + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 0 ) ( 100 200 ) + FIXED ( @NX 5000 ) N ;
- neighbor_out + NET neighbor + DIRECTION OUTPUT + USE SIGNAL + LAYER Metal2 ( -100 -200 ) ( 100 0 ) + FIXED ( @NX @TOP ) N ;
END PINS
NONDEFAULTRULES 1 ;
- wide + LAYER Metal1 WIDTH 160 + LAYER Metal2 WIDTH @NW + LAYER Metal3 WIDTH 200 + LAYER Metal4 WIDTH 200
  + LAYER Metal5 WIDTH 200 + LAYER TopMetal1 WIDTH 1640 + LAYER TopMetal2 WIDTH 2000 ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
- VSS + USE GROUND ;
END SPECIALNETS
NETS 2 ;
- victim ( PIN victim_in ) ( PIN victim_out ) + ROUTED Metal2 ( @X 5000 ) ( @X @TOP ) ;
- neighbor ( PIN neighbor_in ) ( PIN neighbor_out ) + NONDEFAULTRULE wide + ROUTED Metal2 ( @NX 5000 ) ( @NX @TOP ) ;
END NETS
END DESIGN
}]
set file [open $folder/fill_case.def w]
puts $file $def_text
close $file

read_physical
read_def $folder/fill_case.def
set block [ord::get_db_block]
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal

# Total capacitance of the victim, in fF, from a fresh extraction.
proc victim_capacitance {name} {
  extract_parasitics -ext_model_file $::rules
  write_spef $::folder/$name.spef
  set file [open $::folder/$name.spef]
  set text [read $file]
  close $file
  set victim victim
  regexp {\n(\*\d+) victim\n} $text -> victim
  if {![regexp "\n\\*D_NET [string map {* \\*} $victim] (\\S+)\n" $text -> total]
      || ![regexp {\n\*C_UNIT 1 PF\n} $text]} {
    cannot_run "the extraction of case $name holds no victim net in pF"
  }
  expr {$total * 1000}
}

# THREE NEIGHBORS
set signal_total [victim_capacitance signal]
set neighbor [$block findNet neighbor]
odb::dbWire_destroy [$neighbor getWire]
set alone_total [victim_capacitance alone]
set stripe [odb::dbSWire_create [$block findNet VSS] ROUTED]
set half [expr {round($neighbor_width * 500)}]
set center [expr {round($neighbor_x * 1000)}]
odb::dbSBox_create $stripe [[ord::get_db_tech] findLayer Metal2] [expr {$center - $half}] 5000 \
  [expr {$center + $half}] [expr {round((5 + $length) * 1000)}] STRIPE
set grounded_total [victim_capacitance grounded]

# HAND FIGURE
# Parallel plates of the layer's thickness at the space, in the inter-metal oxide, as the kit's typical
# interconnect stack gives them (Metal2 0.49 um thick, relative permittivity 4.1). Fringe fields come on top.
set plate [expr {8.854e-3 * 4.1 * 0.49 / $space * $length}]

figure "victim alone" "[format %.3f $alone_total] fF"
figure "victim beside a signal wire" "[format %.3f $signal_total] fF"
figure "victim beside grounded fill" "[format %.3f $grounded_total] fF"
figure "added by grounded fill" "[format %.3f [expr {$grounded_total - $alone_total}]] fF"
figure "parallel-plate figure" "[format %.3f $plate] fF"

set problems {}
if {abs($grounded_total - $signal_total) > 0.01 * $signal_total} {
  lappend problems "grounded fill gives [format %.3f $grounded_total] fF, the signal neighbor [format %.3f $signal_total] fF"
}
set added [expr {$grounded_total - $alone_total}]
if {$added < 0.5 * $plate || $added > 2.0 * $plate} {
  lappend problems "grounded fill adds [format %.3f $added] fF, outside half to twice the plate figure"
}
verdict "fill at [format %.2f $space] um counted as ground capacitance" $problems
finish "known case of the fill extraction"

source [file join [file dirname [file normalize [info script]]] check_common.tcl]

set database [required_file DATABASE]
set share_limit 0.02
# Hold repair names each cell it adds hold<N>. An ECO that adds hold cells by hand must keep the prefix.
set hold_pattern [setting HOLD_PATTERN {^hold}]

read_db $database
read_timing slow
read_constraints func
require_clock_tree clk_sym
puts "hold cells of $level in $database, found by the name pattern $hold_pattern"

# AREAS
set cell_area 0.0
set hold_area 0.0
set hold_masters {}
set wrong {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap)} $master_name]} continue
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp $hold_pattern [$inst getName]]} continue
  if {![regexp {^sg13g2_(buf|dlygate)} $master_name]} {
    lappend wrong "[$inst getName] ($master_name)"
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  dict incr hold_masters $master_name
}
if {[llength $wrong]} {
  cannot_run "the pattern matches [llength $wrong] cells that are no buffers, first [lindex $wrong 0]"
}
if {$cell_area == 0} {
  cannot_run "$database holds no standard cells"
}

set share [expr {$hold_area / $cell_area}]
figure "standard-cell area" [format %.0f $cell_area] um2
figure "hold cells" [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
dict for {master count} $hold_masters {
  figure "  $master" $count
}
figure "hold cell area" [format %.0f $hold_area] um2
set problems {}
if {$share >= $share_limit} {
  lappend problems "[format %.2f [expr {100 * $share}]]% of the cell area"
}
verdict "hold cells [format %.2f [expr {100 * $share}]]% of cell area, under [expr {100 * $share_limit}]%" $problems

finish "hold-buffer share of $level"

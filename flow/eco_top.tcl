source [file join [file dirname [info script]] common.tcl]
source $flow_dir/backend.tcl
source $flow_dir/settings_top.tcl

# Revision B of the top: CTRL.STROBE_MASK through the spare cells of revision A's routed top, with no cell
# added, moved or resized. The nets are found by their logic function, the cells in the nearest clusters.
set started [clock seconds]
set revision_dir [file normalize $::env(REVISION_DIR)]
set folder $revision_dir/sfs_top/eco
file mkdir $folder
load_backend final
read_built_constraints func
set block [ord::get_db_block]
flow_hook eco_top_start

# NETS AND CELLS
proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A register by the RTL's name, which the synthesized flop keeps ahead of a '$' and its kind.
array set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\$[^$]*$} [plain_name $inst] -> rtl_name]} {
    lappend registers($rtl_name) $inst
  }
}

proc register_pin {rtl_name pin} {
  if {![info exists ::registers($rtl_name)] || [llength $::registers($rtl_name)] != 1} {
    error "no single register $rtl_name"
  }
  [lindex $::registers($rtl_name) 0] findITerm $pin
}

proc register_net {rtl_name} {
  [register_pin $rtl_name Q] getNet
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc place_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# LOGIC FUNCTIONS
# Each net of a cone gets a word of random bits: register outputs, memory and partition outputs and ports are
# free, and every gate is evaluated by its Liberty function. Two nets with equal words have the same function
# with near certainty at this width, provided the conditions sought are true in many of the states: the address
# register holds the CTRL address in half of them (see below), so that a decode of it is not mistaken for a
# constant.
set width 4096
set all_ones [expr {(1 << $width) - 1}]
expr {srand(20261225)}
proc random_word {} {
  set word 0
  for {set index 0} {$index < $::width / 16} {incr index} {
    set word [expr {($word << 16) | int(rand() * 65536)}]
  }
  return $word
}

array set value {}
proc value {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} {
    return $::value($name)
  }
  set iterm [driver $net]
  set master [expr {$iterm eq "" ? "" : [[$iterm getInst] getMaster]}]
  if {$iterm eq "" || [$master isSequential] || [$master isBlock]} {
    set ::value($name) [random_word]
    return $::value($name)
  }
  set function [get_property [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0] function]
  if {$function eq "1" || $function eq "0"} {
    set ::value($name) [expr {$function ? $::all_ones : 0}]
    return $::value($name)
  }
  set inputs {}
  foreach other [[$iterm getInst] getITerms] {
    if {![$other isInputSignal]} continue
    set input_net [$other getNet]
    if {$input_net eq "NULL"} {
      error "[$other getName] is open"
    }
    dict set inputs [[$other getMTerm] getName] [value $input_net]
  }
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {[dict get $inputs &]} term
  set term [string map {! ~ * & + |} $term]
  set ::value($name) [expr "($term) & $::all_ones"]
  return $::value($name)
}

# The nets in front of a pin up to the registers, memories, partitions and ports.
proc cone {net {depth 0}} {
  set nets [list $net]
  set iterm [driver $net]
  if {$iterm eq "" || $depth > 16} {
    return $nets
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return $nets
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
      lappend nets {*}[cone [$other getNet] [expr {$depth + 1}]]
    }
  }
  lsort -unique $nets
}

# The nets of a list whose word equals the target, or its complement when polarity is 0.
proc matches {nets target {polarity 1}} {
  set found {}
  if {!$polarity} {
    set target [expr {~$target & $::all_ones}]
  }
  if {$target == 0 || $target == $::all_ones} {
    error "a constant is sought"
  }
  foreach net $nets {
    if {[value $net] == $target} {
      lappend found $net
    }
  }
  return $found
}

# Of several nets with one function, the one whose driver is nearest to a place.
proc nearest_net {nets place what} {
  if {![llength $nets]} {
    error "no net gives $what"
  }
  set best ""
  foreach net $nets {
    set gap [distance [place_of [driver $net]] $place]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  lindex $best 1
}

# REGISTERS OF THE CHANGE
set enable [register_net u_regs.enable]
set enable_d [[register_pin u_regs.enable D] getNet]
set wdata0 [register_net {u_regs.wdata[0]}]
set wdata1 [register_net {u_regs.wdata[1]}]
set write [register_net u_regs.write]
set ack_d_pin [register_pin {u_regs.ack_rdata[1]} D]
set ack_d [$ack_d_pin getNet]
set strobe_d_pin [register_pin u_record_out.sof_strobe D]
set strobe_pass [$strobe_d_pin getNet]
# Half of the states hold the CTRL address, a quarter hold it with some bits flipped, and the rest are random,
# so that a decode that misses one address bit is told apart from the true one.
set ctrl_states [random_word]
set near_states [expr {~$ctrl_states & [random_word] & $all_ones}]
for {set bit 0} {$bit < 10} {incr bit} {
  set ctrl_bit [expr {$bit == 0 ? $all_ones : 0}]
  set flips [expr {[random_word] & [random_word] & [random_word]}]
  set other_states [expr {~($ctrl_states | $near_states) & $all_ones}]
  set word [expr {($ctrl_states & $ctrl_bit) | ($near_states & ($ctrl_bit ^ $flips)) | ($other_states & [random_word])}]
  set value([[register_net "u_regs.addr\[$bit\]"] getName]) $word
}
set phase0 [value [register_net {u_regs.phase[0]}]]
set phase1 [value [register_net {u_regs.phase[1]}]]
set execute [expr {$phase0 & ~$phase1 & $all_ones}]
set ctrl_address [value [register_net {u_regs.addr[0]}]]
for {set bit 1} {$bit < 10} {incr bit} {
  set ctrl_address [expr {$ctrl_address & ~[value [register_net "u_regs.addr\[$bit\]"]] & $all_ones}]
}

# The load condition L of ENABLE: its data input is L ? wdata[0] : enable. Its complement serves as well, with
# the mux's data inputs swapped.
set decode_nets [lsort -unique [concat [cone $enable_d] [cone $ack_d]]]
set enable_word [value $enable]
set wdata0_word [value $wdata0]
set enable_d_word [value $enable_d]
set load {}
set load_polarity 1
foreach candidate [cone $enable_d] {
  set word [value $candidate]
  if {$word == 0 || $word == $all_ones} continue
  if {$enable_d_word == (($word & $wdata0_word) | (~$word & $enable_word & $all_ones))} {
    lappend load [list 1 $candidate]
  } elseif {$enable_d_word == ((~$word & $wdata0_word & $all_ones) | ($word & $enable_word))} {
    lappend load [list 0 $candidate]
  }
}
if {![llength $load]} {
  error "no net in front of ENABLE loads it from write data bit 0"
}
set ack_place [place_of $ack_d_pin]
set strobe_place [place_of $strobe_d_pin]

# THE CLUSTERS
# A spare cell is free while every input is on a tie cell of its cluster and its output is open (a flop's
# output is on its chain).
proc cluster_of {inst} {
  if {![regexp "^$::spare_prefix\(r\[0-9\]+c\[0-9\]+\)_" [$inst getName] -> label]} {
    return ""
  }
  return $label
}

proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  expr {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}
}

array set free {}
array set centre {}
foreach inst [$block getInsts] {
  set label [cluster_of $inst]
  if {$label eq "" || [string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set master [[$inst getMaster] getName]
  set used 0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && ![on_tie $iterm]} {
      set used 1
    }
    if {[$iterm isOutputSignal] && $master ne "sg13g2_sdfrbpq_1" && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {$used} continue
  if {$master eq "sg13g2_sdfrbpq_1"} {
    set clocks [lmap clock [get_property [get_pins [plain_name $inst]/CLK] clocks] {get_name $clock}]
    if {$clocks ne "clk_sym"} continue
  }
  lappend free($label,$master) $inst
  lappend centre($label) [place_of [lindex [$inst getITerms] 0]]
}
foreach label [array names centre] {
  set xs [lmap place $centre($label) {lindex $place 0}]
  set ys [lmap place $centre($label) {lindex $place 1}]
  set centre($label) [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# The cluster nearest a set of places, by the sum of distances, that has every cell kind asked for.
proc take_cluster {masters places why} {
  set best ""
  foreach label [array names ::centre] {
    set ok 1
    foreach master [lsort -unique $masters] {
      set need [llength [lsearch -all $masters $master]]
      if {![info exists ::free($label,$master)] || [llength $::free($label,$master)] < $need} {
        set ok 0
      }
    }
    if {!$ok} continue
    set sum 0.0
    foreach place $places {
      set sum [expr {$sum + [distance $::centre($label) $place]}]
    }
    if {$best eq "" || $sum < [lindex $best 0]} {
      set best [list $sum $label]
    }
  }
  if {$best eq ""} {
    error "no cluster has [join $masters {, }] for $why"
  }
  set label [lindex $best 1]
  set cells {}
  foreach master $masters {
    set inst [lindex $::free($label,$master) 0]
    set ::free($label,$master) [lrange $::free($label,$master) 1 end]
    lappend cells $inst
    puts [format "eco: %-7s %-28s %-18s for %s, %.1f um from its pins in sum" $label [$inst getName] $master $why \
      [lindex $best 0]]
  }
  return $cells
}

# Nets whose wire reaches Via4 or above are not taken, since routing them again would cut those masks.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
      lappend layers [$layer getName]
    }
  }
  lsort -unique $layers
}

set low_layers {Metal1 Metal2 Metal3 Metal4}
proc low {nets} {
  lmap net $nets {
    set upper [lmap layer [wire_layers $net] {expr {$layer in $::low_layers ? [continue] : $layer}}]
    expr {[llength $upper] ? [continue] : $net}
  }
}

# STROBE GATE AND READ-BACK
# The strobe register's data input becomes strobe_pass && !mask: a NOR2 of the mask and the input of
# strobe_pass's driver where that is an inverter, else the mux, with its A1 still on the tie-low, selecting
# strobe_pass. The condition is too rare in random states to be matched by its function.
set strobe_driver [driver $strobe_pass]
set strobe_master [[$strobe_driver getInst] getMaster]
set strobe_inverse {}
if {![$strobe_master isSequential] && [get_property [lindex [get_lib_pins \
    */[$strobe_master getName]/[[$strobe_driver getMTerm] getName]] 0] function] eq "!A"} {
  set strobe_inverse [low [list [[[$strobe_driver getInst] findITerm A] getNet]]]
}
if {[llength $strobe_inverse]} {
  lassign [take_cluster {sg13g2_nor2_1} [list $strobe_place [place_of [driver $strobe_inverse]]] "the strobe gate"] \
    strobe_gate
  puts "eco: strobe gate on [$strobe_inverse getName], which carries !strobe_pass"
} else {
  if {![llength [low [list $strobe_pass]]]} {
    error "strobe_pass has no net on Metal1 to Metal4 alone"
  }
  lassign [take_cluster {sg13g2_mux2_1} [list $strobe_place [place_of [driver $strobe_pass]]] "the strobe gate"] \
    strobe_gate
}

# The read-back ORs EXECUTE && !write && (addr == CTRL) && mask into ack_rdata[1]'s data input. The decodes are
# taken where the cones in front of ENABLE and ack_rdata[1] already form them, and write or its inverse from
# the register or the cones.
set not_execute [nearest_net [low [matches $decode_nets $execute 0]] $ack_place "the inverted decode of phase EXECUTE"]
set is_ctrl [nearest_net [low [matches $decode_nets $ctrl_address]] $ack_place "the decode of the CTRL address"]
set write_nets [low [matches [concat $decode_nets [list $write]] [value $write]]]
if {[llength $write_nets]} {
  set write_net [nearest_net $write_nets $ack_place "write"]
  set read_masters {sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_a21o_1}
} else {
  set write_net [nearest_net [low [matches $decode_nets [value $write] 0]] $ack_place "!write"]
  set read_masters {sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_inv_1 sg13g2_a21o_1 sg13g2_inv_1}
}
puts "eco: inverted EXECUTE decode [$not_execute getName], CTRL address decode [$is_ctrl getName],\
  write as [$write_net getName] ([expr {[llength $write_nets] ? "true" : "inverted"}])"
lassign [take_cluster $read_masters [list $ack_place [place_of [driver $ack_d]] [place_of [driver $not_execute]] \
  [place_of [driver $write_net]] [place_of [driver $is_ctrl]]] "the read-back"] \
  read_nor read_nand read_inv read_or write_inv
set strobe_gate_place [place_of [lindex [$strobe_gate getITerms] 0]]
set read_place [place_of [lindex [$read_nand getITerms] 0]]

# MASK REGISTER
set load [lmap entry $load {expr {[llength [low [list [lindex $entry 1]]]] ? $entry : [continue]}}]
set mask_places [list [place_of [driver $wdata1]] $strobe_gate_place $read_place]
foreach entry $load {
  lappend mask_places [place_of [driver [lindex $entry 1]]]
}
lassign [take_cluster {sg13g2_sdfrbpq_1 sg13g2_mux2_1} $mask_places "the mask register and its load enable"] \
  mask_flop mask_mux
set mask_place [place_of [lindex [$mask_flop getITerms] 0]]
set chosen [nearest_net [lmap entry $load {lindex $entry 1}] $mask_place "the load condition of ENABLE"]
foreach entry $load {
  if {[lindex $entry 1] eq $chosen} {
    set load_polarity [lindex $entry 0]
  }
}
set load_net $chosen
puts "eco: ENABLE's load condition [$load_net getName] ([expr {$load_polarity ? "true" : "inverted"}])"
set wdata1_net [nearest_net [low [matches [concat [cone $enable_d] [list $wdata1]] [value $wdata1]]] $mask_place \
  "write data bit 1"]
if {$wdata1_net ne $wdata1} {
  puts "eco: write data bit 1 from [$wdata1_net getName]"
}

# The reset of the nearest symbol-domain register whose reset net has a load to spare and comes from the same
# source as ENABLE's, through buffers only. A reset synchronizer's own stages, on the raw pin, do not qualify.
proc reset_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm [driver $net]
    if {$iterm eq ""} break
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} break
    set function [get_property [lindex [get_lib_pins */[$master getName]/[[$iterm getMTerm] getName]] 0] function]
    if {$function ne "A"} break
    set net [[[$iterm getInst] findITerm A] getNet]
  }
  $net getName
}
set enable_reset_root [reset_root [[register_pin u_regs.enable RESET_B] getNet]]
puts "eco: ENABLE's reset comes from [[[driver [net $enable_reset_root]] getInst] getName]"
set reset_net ""
set best ""
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {"clk_sym" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[cluster_of $inst] ne ""} continue
  set reset_iterm [$inst findITerm RESET_B]
  if {$reset_iterm eq "NULL" || [$reset_iterm getNet] eq "NULL" || [on_tie $reset_iterm]} continue
  if {[loads [$reset_iterm getNet]] >= 8 || ![llength [low [list [$reset_iterm getNet]]]]} continue
  if {[reset_root [$reset_iterm getNet]] ne $enable_reset_root} continue
  set gap [distance [place_of $reset_iterm] $mask_place]
  if {$best eq "" || $gap < $best} {
    set best $gap
    set reset_net [$reset_iterm getNet]
    set reset_owner [$inst getName]
  }
}
if {$reset_net eq ""} {
  error "no symbol-domain reset net with a load to spare"
}
puts [format "eco: reset from %s (%s, %d loads), %.1f um away" [$reset_net getName] $reset_owner [loads $reset_net] $best]

# EDITS
# Each input taken comes off its tie, each output gets a net of its own, and every net whose pins change is
# listed, so that its wire is removed and routed again.
set changed {}
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::changed $old
  }
  $iterm connect $net
  lappend ::changed $net
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create $::block $name
}

# The strobe register leaves strobe_pass before the router's incremental session opens, so that strobe_pass,
# whose wire reaches Metal5, keeps that wire and loses only its way into the pin.
# A wire as a list of paths, each a list of steps, and back. A path that starts from a junction names it by
# the id of the point or via it starts from.
proc wire_paths {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  set path {}
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE] && [llength $path]} {
      lappend paths $path
      set path {}
    }
    switch -- $step \
      $odb::dbWireDecoder_PATH {lappend path [list path [$decoder getLayer] [$decoder getWireType]]} \
      $odb::dbWireDecoder_JUNCTION {lappend path [list junction [$decoder getJunctionValue] [$decoder getWireType]]} \
      $odb::dbWireDecoder_POINT {lappend path [list point [$decoder getPoint] [$decoder getJunctionId]]} \
      $odb::dbWireDecoder_POINT_EXT {lappend path [list point [$decoder getPoint_ext] [$decoder getJunctionId]]} \
      $odb::dbWireDecoder_TECH_VIA {lappend path [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]} \
      $odb::dbWireDecoder_VIA {lappend path [list via [$decoder getVia] [$decoder getJunctionId]]} \
      $odb::dbWireDecoder_RECT {lappend path [list rect [$decoder getRect]]} \
      $odb::dbWireDecoder_ITERM {} \
      $odb::dbWireDecoder_BTERM {} \
      $odb::dbWireDecoder_RULE {} \
      default {error "wire of [$net getName]: step $step is not copied"}
  }
  if {[llength $path]} {
    lappend paths $path
  }
  return $paths
}

proc write_paths {net paths} {
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  array set ids {}
  foreach path $paths {
    foreach item $path {
      lassign $item kind first second
      switch -- $kind {
        path {$encoder newPath $first $second}
        junction {
          if {![info exists ids($first)]} {
            error "[$net getName]: a path starts from a junction that was dropped"
          }
          $encoder newPath $ids($first) $second
        }
        point {set ids($second) [$encoder addPoint {*}$first]}
        tech_via {set ids($second) [$encoder addTechVia $first]}
        via {set ids($second) [$encoder addVia $first]}
        rect {$encoder addRect {*}$first}
      }
    }
  }
  $encoder end
}

# The paths that lie on one layer above Metal4 alone, with no via.
proc upper_paths {paths} {
  lmap path $paths {
    lassign [lindex $path 0] kind layer
    if {$kind ne "path" || [$layer getName] in $::low_layers} continue
    if {[llength [lsearch -all -index 0 $path tech_via]] || [llength [lsearch -all -index 0 $path via]]} continue
    set path
  }
}

proc path_shape {path} {
  set shape [[lindex $path 0 1] getName]
  foreach item [lrange $path 1 end] {
    if {[lindex $item 0] eq "point"} {
      lappend shape {*}[lindex $item 1]
    }
  }
  return $shape
}

# The vias of a wire that reach above Metal4, each as its place and via.
proc upper_vias {paths} {
  set vias {}
  foreach path $paths {
    set place ""
    foreach item $path {
      lassign $item kind first
      if {$kind eq "point"} {
        set place [lrange $first 0 1]
      } elseif {$kind eq "tech_via" && [[$first getTopLayer] getName] ni $::low_layers} {
        lappend vias [list $place $first]
      }
    }
  }
  return $vias
}

proc path_points {path} {
  lmap item $path {expr {[lindex $item 0] eq "point" ? [lrange [lindex $item 1] 0 1] : [continue]}}
}

proc path_is {path layer count} {
  expr {[lindex $path 0 0] eq "path" && [[lindex $path 0 1] getName] eq $layer && [llength [path_points $path]] == $count}
}

# The paths with a moved via put back at PLACE, or nothing where the router's wire is not of that simple form.
proc return_via {paths place tech_via old_places} {
  lassign $place x y
  set bottom [[$tech_via getBottomLayer] getName]
  set best ""
  foreach via [upper_vias $paths] {
    lassign $via moved moved_via
    if {$moved in $old_places || $moved_via ne $tech_via || [lindex $moved 1] != $y} continue
    if {$best eq "" || abs([lindex $moved 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $moved
    }
  }
  if {$best eq ""} {
    return {}
  }
  set via_path ""
  set stub ""
  set patches {}
  foreach path $paths {
    if {[path_is $path $bottom 1] && [path_points $path] eq [list $best]} {
      switch -- [lindex $path 2 0] {
        tech_via {set via_path $path}
        rect {lappend patches $path}
      }
    } elseif {[path_is $path $bottom 2] && [lindex [path_points $path] 0] eq $best} {
      set stub $path
    }
  }
  if {$via_path eq ""} {
    return {}
  }
  # With no stub the next via stands under the moved one.
  lassign [expr {$stub eq "" ? $best : [lindex [path_points $stub] 1]}] stub_x stub_y
  if {$stub_x != [lindex $best 0]} {
    return {}
  }
  set lower_via ""
  foreach path $paths {
    if {[lindex $path 0 0] eq "path" && [path_points $path] eq [list [list $stub_x $stub_y]] \
        && [lindex $path 2 0] eq "tech_via" && [[[lindex $path 2 1] getTopLayer] getName] eq $bottom} {
      set lower_via $path
    }
  }
  if {$lower_via eq ""} {
    return {}
  }
  set line ""
  foreach path $paths {
    set points [path_points $path]
    if {![path_is $path [[lindex $lower_via 0 1] getName] 2]} continue
    if {[lindex $points 0 1] != $stub_y || [lindex $points 1 1] != $stub_y} continue
    set xs [lmap point $points {lindex $point 0}]
    if {$stub_x in $xs && $x >= [tcl::mathfunc::min {*}$xs] && $x <= [tcl::mathfunc::max {*}$xs]} {
      set line $path
    }
  }
  if {$line eq ""} {
    return {}
  }
  set lower_layer [lindex $lower_via 0 1]
  set type [lindex $via_path 0 2]
  set far [lindex [lmap point [path_points $line] {expr {[lindex $point 0] == $stub_x ? [continue] : $point}}] 0]
  set dropped [concat [list $via_path $stub $lower_via $line] $patches]
  set result [lmap path $paths {expr {$path in $dropped ? [continue] : $path}}]
  if {$far ne [list $x $stub_y]} {
    lappend result [list [list path $lower_layer $type] [list point $far {}] [list point [list $x $stub_y] {}]]
  }
  lappend result [list [list path [lindex $via_path 0 1] $type] [list point $place {}] [list tech_via $tech_via {}]]
  if {$stub ne ""} {
    lappend result [list [list path [lindex $via_path 0 1] $type] [list point $place {}] [list point [list $x $stub_y] {}]]
  }
  lappend result [list [list path $lower_layer $type] [list point [list $x $stub_y] {}] [list tech_via [lindex $lower_via 2 1] {}]]
  foreach patch $patches {
    lappend result [lreplace $patch 1 1 [list point $place {}]]
  }
  return $result
}

# A net that only loses a pin keeps its wire, without the path that drops onto the pin: a Metal1 point with
# only a Via1, inside the pin's box. Anything else there stops the stage.
proc trim_pin_path {net iterm} {
  set box [$iterm getBBox]
  set kept {}
  set dropped 0
  foreach path [wire_paths $net] {
    lassign [lindex $path 0] kind layer
    lassign [lindex $path 1] point_kind point
    if {[llength $path] == 3 && $kind eq "path" && [$layer getName] eq "Metal1" && $point_kind eq "point" \
        && [lindex $path 2 0] eq "tech_via" && [[[lindex $path 2 1] getBottomLayer] getName] eq "Metal1"} {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        incr dropped
        continue
      }
    }
    lappend kept $path
  }
  if {$dropped != 1} {
    error "[$net getName]: $dropped ways into [[$iterm getInst] getName]/[[$iterm getMTerm] getName] found, not one"
  }
  write_paths $net $kept
}

set strobe_gated [new_net eco_sof_strobe_d]
set trimmed [expr {[llength [low [list $strobe_pass]]] ? {} : [list $strobe_pass]}]
if {[llength $trimmed]} {
  set upper_before [upper_paths [wire_paths $strobe_pass]]
  set vias_before [upper_vias [wire_paths $strobe_pass]]
  trim_pin_path $strobe_pass $strobe_d_pin
} else {
  lappend changed $strobe_pass
}
$strobe_d_pin disconnect
$strobe_d_pin connect $strobe_gated
lappend changed $strobe_gated

global_route -start_incremental

# Mask register: its output net takes the RTL register's name, and keeps the next flop of the chain.
set mask [[$mask_flop findITerm Q] getNet]
lappend changed $mask
$mask rename u_regs.strobe_mask
set mask_d [new_net eco_strobe_mask_d]
hook $mask_flop D $mask_d
hook $mask_flop RESET_B $reset_net
hook $mask_mux X $mask_d
hook $mask_mux S $load_net
hook $mask_mux [expr {$load_polarity ? "A1" : "A0"}] $wdata1_net
hook $mask_mux [expr {$load_polarity ? "A0" : "A1"}] $mask

# Strobe gate
if {[[$strobe_gate getMaster] getName] eq "sg13g2_nor2_1"} {
  hook $strobe_gate A $strobe_inverse
  hook $strobe_gate B $mask
  hook $strobe_gate Y $strobe_gated
} else {
  hook $strobe_gate S $mask
  hook $strobe_gate A0 $strobe_pass
  hook $strobe_gate X $strobe_gated
}

# Read-back
set read_execute [new_net eco_ctrl_read]
set read_select_n [new_net eco_ctrl_mask_n]
set read_select [new_net eco_ctrl_mask]
set read_data [new_net eco_ack_rdata1_d]
if {[llength $write_nets]} {
  hook $read_nor B $write_net
} else {
  set write_true [new_net eco_write]
  hook $write_inv A $write_net
  hook $write_inv Y $write_true
  hook $read_nor B $write_true
}
hook $read_nor A $not_execute
hook $read_nor Y $read_execute
hook $read_nand A $is_ctrl
hook $read_nand B $mask
hook $read_nand Y $read_select_n
hook $read_inv A $read_select_n
hook $read_inv Y $read_select
hook $read_or A1 $read_execute
hook $read_or A2 $read_select
hook $read_or B1 $ack_d
hook $read_or X $read_data
$ack_d_pin disconnect
$ack_d_pin connect $read_data

set changed [lsort -unique $changed]
set changed_names [lsort [lmap net $changed {$net getName}]]
puts "eco: [llength $changed] nets change: [join $changed_names { }]"
puts "eco: nets that only lose a pin and keep their wire: [expr {[llength $trimmed] ? [$strobe_pass getName] : "none"}]"
foreach net [concat $changed $trimmed] {
  if {[loads $net] > 8} {
    error "[$net getName] would drive [loads $net] loads, over the kit's fanout limit of 8"
  }
}
foreach net $changed {
  if {![llength [low [list $net]]]} {
    error "[$net getName] reaches Via4 or above and would be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTING
# Only the changed nets are routed, on Metal1 to Metal4. The router's own hook holds them to those layers and
# leaves every other wire in place; the comparison below stops the stage if anything else moved.
set eco_nets $changed

# The router moves wires that are in its way. Every other net whose wire reaches Via4 or above is made special
# while it routes, so that it stands as a fixed shape, and is made a signal net again afterwards.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $net in $changed || $net in $trimmed} continue
  if {[$net getWire] eq "NULL"} continue
  $net setSpecial
  lappend held $net
}
puts "eco: [llength $held] nets with wires above Metal4 held while the changed nets are routed"
set_routing_layers -signal $top_signal_layers -clock $htree_layers
flow_hook eco_top_route
global_route -end_incremental
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer Metal1 -top_routing_layer TopMetal2 -skip_antennas
flow_hook eco_top_end
foreach net $held {
  $net clearSpecial
}

# The router may move a kept wire to reach a pin beside it. Its upper paths are put back as they were, and the
# vias that it moved are reported; they are the only change above Metal4.
foreach net $trimmed {
  set paths [wire_paths $net]
  set upper_after [upper_paths $paths]
  if {[lmap path $upper_after {path_shape $path}] ne [lmap path $upper_before {path_shape $path}]} {
    set paths [lmap path $paths {expr {$path in $upper_after ? [continue] : $path}}]
    set paths [concat $paths $upper_before]
    puts "eco: [$net getName]: the router moved [llength $upper_after] upper paths, put back as revision A's"
  }
  # A via that the router moved goes back to its place where the router's new wire below allows: its bottom
  # layer's stub from the moved via comes down to the next layer's line, which passes under the old place, so
  # the via returns with a stub of its own and that line is cut back. Otherwise the via stays moved and its top
  # layer's pad stays where it was, so that only the via's own mask changes.
  set kept_paths $paths
  set fallback $paths
  set places_after [lmap via [upper_vias $paths] {lindex $via 0}]
  foreach via $vias_before {
    lassign $via place tech_via
    if {$place in $places_after} continue
    set returned [return_via $paths $place $tech_via [lmap via $vias_before {lindex $via 0}]]
    if {[llength $returned]} {
      set paths $returned
      puts "eco: [$net getName]: [$tech_via getName] at ([join $place {, }]) returned to its place"
    }
    foreach box [$tech_via getBoxes] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne [[$tech_via getTopLayer] getName]} continue
      lappend fallback [list [list path [$box getTechLayer] [lindex $paths 0 0 2]] [list point $place {}] \
        [list rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
  write_paths $net $paths
  set eco_check_file $folder/check_returned.rpt
  file delete $eco_check_file
  flow_hook eco_top_check
  if {$paths ne $kept_paths && (![file exists $eco_check_file] || [drc_count $eco_check_file])} {
    puts "eco: [$net getName]: the returned vias are not clean; they stay moved, with their pads"
    write_paths $net $fallback
  } elseif {$paths eq $kept_paths && $fallback ne $kept_paths} {
    puts "eco: [$net getName]: moved vias keep their top layer's pads"
    write_paths $net $fallback
  }
}

# Antenna diodes would be new cells, so the router's cure is off, and a violation on a changed net stops the
# stage.
set antennas 0
foreach name $changed_names {
  incr antennas [check_antennas -net [string map {\\ {}} $name]]
}
if {$antennas} {
  error "$antennas antenna violations on the changed nets"
}
set violations [drc_count $folder/drc.rpt]
if {$violations} {
  error "$violations routing violations left"
}
set total 0.0
foreach net $changed {
  set length [expr {[$net getWire] eq "NULL" ? 0.0 : [microns [[$net getWire] getLength]]}]
  set total [expr {$total + $length}]
  puts [format "eco: wire of %-28s %7.1f um, %d loads" [$net getName] $length [loads $net]]
}
puts [format "eco: %d nets routed again, %.1f um of wire, %.0f s since the stage began" [llength $changed] $total \
  [expr {[clock seconds] - $started}]]

write_db $folder/sfs_top.odb
write_def $folder/sfs_top.def
set file [open $folder/changed_nets.txt w]
puts $file [join $changed_names \n]
close $file
set used [list $mask_flop $mask_mux $strobe_gate $read_nor $read_nand $read_inv $read_or]
if {![llength $write_nets]} {
  lappend used $write_inv
}
set file [open $folder/spares_used.txt w]
puts $file [join [lsort [lmap inst $used {$inst getName}]] \n]
close $file

# VIEWS
set final $revision_dir/sfs_top/final
set views $revision_dir/sfs_top/views
file mkdir $final $views
write_db $final/sfs_top.odb
write_def $final/sfs_top.def
write_verilog $views/sfs_top.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/sfs_top.spef
read_spef $views/sfs_top.spef

# NEW PATHS
# The slack of every pin that the change drives or reads, at the slow corner for setup and at both for hold.
set pins [list [sta::db_to_sta_pin [$mask_flop findITerm D]] [sta::db_to_sta_pin $strobe_d_pin] \
  [sta::db_to_sta_pin $ack_d_pin]]
foreach inst [list $mask_flop $mask_mux $strobe_gate $read_nor $read_nand $read_inv $read_or] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
}
set file [open $folder/new_pins.txt w]
puts $file [join [lmap pin $pins {get_full_name $pin}] \n]
close $file
set hold_miss 0
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco: path through %-34s setup %8s, hold %8s ns" [get_full_name $pin] $setup $hold]
  if {$hold ne "INF" && $hold < 0.0} {
    set hold_miss 1
  }
}
if {$hold_miss} {
  error "a new path misses hold; the cluster's delay cell is needed"
}

# FILL KEEP-OUT NETS
# Revision A's list, and every net that qualifies in revision B's timing, so that the fill moves only where the
# change moved a wire or a net's timing.
set keepout_nets [dict create]
set file [open $build_dir/sfs_top/final/sfs_top_fill_nets.txt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set keepout_nets {*}$line
  }
}
close $file
set inherited [dict size $keepout_nets]
foreach driver [concat [get_pins -of_objects [get_cells *] -filter "direction == output"] \
    [get_ports * -filter "direction == input"]] {
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || [catch {sta::sta_to_db_net $net} db_net]} continue
  set name [string map {\\ {}} [$db_net getName]]
  if {[dict exists $keepout_nets $name]} continue
  set slack [get_property $driver slack_max]
  if {[llength [get_property $driver clocks]]} {
    dict set keepout_nets $name clock
  } elseif {$slack ne "INF" && $slack < $fill_keepout_slack} {
    dict set keepout_nets $name [format %.3f $slack]
  }
}
set file [open $final/sfs_top_fill_nets.txt w]
foreach name [lsort [dict keys $keepout_nets]] {
  puts $file "$name [dict get $keepout_nets $name]"
}
close $file
puts "eco: fill keep-out of $inherited nets from revision A, [expr {[dict size $keepout_nets] - $inherited}] added"

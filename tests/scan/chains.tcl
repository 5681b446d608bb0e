# NETLIST READING
# A netlist as written by the router holds one flat module: ports, wires, assigns and cell instances. Anything
# else stops the trace, so that a netlist it cannot read never passes.
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [lindex [split $text " \t\n"] 0]
  }
  if {[regexp {^\d+'[bh][0-9a-fA-FxXzZ]+$} $text]} {
    return ""
  }
  if {![regexp {^[A-Za-z_][\w$]*(\[\d+\])?$} $text]} {
    error "unreadable net expression '$text'"
  }
  return $text
}

proc read_netlist {path prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_loads loads ${prefix}_port port
  set file [open $path]
  set text [read $file]
  close $file

  set modules 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq "" || $statement eq "endmodule"} continue
    regsub {^endmodule\s+} $statement "" statement
    set statement [string trim $statement]

    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      incr modules
      set ::module_of($prefix) $name
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      if {$high eq ""} {
        set port($name) $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          set port($name\[$bit\]) $direction
        }
      }
      continue
    }
    if {[regexp {^wire\s} $statement]} continue
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      set inst "assign [incr ::assign_count]"
      set master($inst) assign
      set pins($inst) [dict create X [net_name $target] A [net_name $source]]
      lappend loads([net_name $source]) [list $inst A]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst body]} {
      error "$path: unreadable statement '[string range $statement 0 80]'"
    }
    set master($inst) $cell
    set pins($inst) {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      set expression [string trim $expression]
      if {[string index $expression 0] eq "\{"} {
        set parts [split [string trim $expression "\{\} \n"] ","]
        set width [llength $parts]
        foreach part $parts {
          incr width -1
          set net [net_name $part]
          dict set pins($inst) "$pin\[$width\]" $net
          if {$net ne ""} {
            lappend loads($net) [list $inst "$pin\[$width\]"]
          }
        }
      } elseif {$expression ne ""} {
        set net [net_name $expression]
        dict set pins($inst) $pin $net
        if {$net ne ""} {
          lappend loads($net) [list $inst $pin]
        }
      }
    }
  }
  if {$modules != 1} {
    error "$path: expected one module, found $modules"
  }
}

# CHAIN TRACE
proc scan_flop {cell} {
  regexp {^sg13g2_sdf\w+$} $cell
}

proc pass_through {cell} {
  if {$cell eq "assign" || [regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} $cell]} {
    return {A X 0}
  }
  if {[regexp {^sg13g2_inv_\d+$} $cell]} {
    return {A Y 1}
  }
  return {}
}

# The chain elements that a net feeds, through buffers, inverters and assigns: scan flops by their SCD pin,
# partition instances by a scan_in pin, and scan_out ports. Each comes with its polarity.
proc chain_sinks {prefix net polarity {depth 0}} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_loads loads ${prefix}_port port
  if {$depth > 64} {
    error "buffer path from $net does not end"
  }
  set sinks {}
  if {[regexp {^scan_out\[\d+\]$} $net] && [info exists port($net)] && $port($net) eq "output"} {
    lappend sinks [list port $net $polarity]
  }
  if {![info exists loads($net)]} {
    return $sinks
  }
  foreach load $loads($net) {
    lassign $load inst pin
    set cell $master($inst)
    if {[scan_flop $cell] && $pin eq "SCD"} {
      lappend sinks [list flop $inst $polarity]
    } elseif {$cell eq $::module_of(partition) && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend sinks [list partition "$inst $bit" $polarity]
    } elseif {[llength [pass_through $cell]] > 0} {
      lassign [pass_through $cell] in out inverts
      if {$pin eq $in && [dict exists $pins($inst) $out]} {
        set next [dict get $pins($inst) $out]
        lappend sinks {*}[chain_sinks $prefix $next [expr {$polarity ^ $inverts}] [expr {$depth + 1}]]
      }
    }
  }
  return $sinks
}

proc next_sink {prefix net polarity where} {
  set sinks [chain_sinks $prefix $net $polarity]
  if {[llength $sinks] != 1} {
    error "$where: net $net feeds [llength $sinks] chain elements ([lmap sink $sinks {lindex $sink 1}])"
  }
  lindex $sinks 0
}

# Follows the chain from scan_in[bit] and returns its length, polarity, end port and the partition chains it
# passes. Partition chains count with the lengths found for the partition.
proc trace_chain {prefix bit} {
  upvar #0 ${prefix}_pins pins
  set net "scan_in\[$bit\]"
  set polarity 0
  set length 0
  set through {}
  while 1 {
    lassign [next_sink $prefix $net $polarity "$::module_of($prefix) chain $bit"] kind name polarity
    switch $kind {
      port {
        return [list $length $polarity $name $through]
      }
      flop {
        if {[info exists ::on_chain($prefix,$name)]} {
          error "$::module_of($prefix) chain $bit: $name is reached twice"
        }
        set ::on_chain($prefix,$name) $bit
        incr length
        if {[dict exists $pins($name) Q] && [dict get $pins($name) Q] ne ""} {
          set net [dict get $pins($name) Q]
        } elseif {[dict exists $pins($name) Q_N] && [dict get $pins($name) Q_N] ne ""} {
          set net [dict get $pins($name) Q_N]
          set polarity [expr {!$polarity}]
        } else {
          error "$::module_of($prefix) chain $bit: $name drives nothing"
        }
      }
      partition {
        lassign $name inst inner
        if {[info exists ::on_chain($prefix,$inst,$inner)]} {
          error "$::module_of($prefix) chain $bit: $inst chain $inner is reached twice"
        }
        set ::on_chain($prefix,$inst,$inner) $bit
        lassign $::partition_chain($inner) inner_length inner_polarity
        incr length $inner_length
        set polarity [expr {$polarity ^ $inner_polarity}]
        lappend through "$inst.$inner"
        set net [dict get $pins($inst) "scan_out\[$inner\]"]
      }
    }
  }
}

proc scan_bits {prefix} {
  upvar #0 ${prefix}_port port
  set bits {}
  foreach name [array names port {scan_in[[]*}] {
    regexp {\[(\d+)\]} $name -> bit
    lappend bits $bit
  }
  lsort -integer $bits
}

# Every chain must end at the scan_out bit of its own scan_in, and every scan flop must be on a chain, the
# spare flops of the ECO reserve included.
set spare_pattern {^spare_r\d+c\d+_}

proc trace_level {prefix} {
  upvar #0 ${prefix}_master master
  set chains {}
  foreach bit [scan_bits $prefix] {
    lassign [trace_chain $prefix $bit] length polarity end through
    if {$end ne "scan_out\[$bit\]"} {
      error "$::module_of($prefix) chain $bit ends at $end"
    }
    if {$length == 0} {
      error "$::module_of($prefix) chain $bit holds no flop"
    }
    dict set chains $bit [list $length $polarity $through]
  }

  set missed {}
  set spares 0
  foreach inst [array names master] {
    if {![scan_flop $master($inst)]} continue
    if {![info exists ::on_chain($prefix,$inst)]} {
      lappend missed $inst
    } elseif {[regexp $::spare_pattern $inst]} {
      incr spares
    }
  }
  if {[llength $missed] > 0} {
    error "$::module_of($prefix): [llength $missed] scan flops on no chain, such as [lrange [lsort $missed] 0 4]"
  }
  if {$spares == 0} {
    error "$::module_of($prefix): no spare flop found"
  }
  puts "$prefix: $spares spare flops on the chains"
  return $chains
}

# MAIN
lassign $argv partition_path top_path include_path report_path
if {$report_path eq ""} {
  error "usage: chains.tcl PARTITION_NETLIST TOP_NETLIST INCLUDE REPORT"
}

read_netlist $partition_path partition
set ::module_of(top) ""
foreach {bit chain} [trace_level partition] {
  set partition_chain($bit) $chain
}

read_netlist $top_path top
set top_chains [trace_level top]

set instances {}
foreach inst [array names top_master] {
  if {$top_master($inst) eq $::module_of(partition)} {
    lappend instances $inst
  }
}
foreach inst $instances {
  foreach bit [array names partition_chain] {
    if {![info exists on_chain(top,$inst,$bit)]} {
      error "$inst chain $bit is on no top chain"
    }
  }
}

set report [open $report_path w]
puts $report [format "%-6s %7s %6s  %s" chain flops invert through]
set lengths {}
set inversions {}
dict for {bit chain} $top_chains {
  lassign $chain length polarity through
  lappend lengths $length
  lappend inversions $polarity
  puts $report [format "%-6d %7d %6d  %s" $bit $length $polarity [expr {$through eq "" ? "top" : $through}]]
}
close $report

set include [open $include_path w]
puts $include "localparam int CHAINS = [dict size $top_chains];"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inversions {, }]};"
close $include
puts "[dict size $top_chains] chains, [tcl::mathop::+ {*}$lengths] flops in all"

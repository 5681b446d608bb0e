# The H-tree's trunk, root and arms keep to the top metals, so that the top's own tree and the signals
# cannot push them down onto Metal5.
set htree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match htree_* [$net getName]] && [$net isDoNotTouch]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![string match htree_tap_* [[$driver getInst] getName]]} {
      lappend htree_nets [$net getName]
    }
  }
}
set_net_routing -layers TopMetal1-TopMetal2 $htree_nets
puts "routing layers TopMetal1-TopMetal2 on [llength $htree_nets] nets: $htree_nets"

# CLOCK WIRES
# The tree is routed on M4 to M7. It is estimated with M5, as in the
# partitions.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The partition clock pins leave the clock net here, so that the tree builder
# makes the tree of the top's own flops only. The trunk to the partitions is
# built once that tree stands (clock_tree_post.tcl).
set ::partition_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::partition_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::info FLW 970 "[llength $::partition_clock_pins] partition clock pins taken off the clock net for the tree build"

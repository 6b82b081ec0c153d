# Top clock tree preparation

source $::env(FLOW_SCRIPTS)/clock_wires.tcl

# Disconnect the tile clock pins, so that the tree builder makes only the
# top's own register and clock-gate trees. The trunk to the tiles is built
# after it, by top_clock_tree.tcl, and reconnects them.
set count 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock]} {
    [$instance findITerm clk] disconnect
    incr count
  }
}
puts "Disconnected $count tile clock pins for the tree builder"

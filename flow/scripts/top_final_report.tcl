# Top final report hook

source $::env(FLOW_SCRIPTS)/top_layer_rc.tcl

# Keep the die's own obstructions over the notch
# The final report deletes every routing obstruction before writing the DEF,
# and stops (ODB-1111) on those that the L-shaped die area creates, which
# cannot be deleted. Only the others are deleted.
if { [info commands ::odb::dbObstruction_destroy_any] eq "" } {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_any
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { ![$obstruction isSystemReserved] } {
      ::odb::dbObstruction_destroy_any $obstruction
    }
  }
}


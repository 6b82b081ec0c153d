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

# Swap drivers over the slew limit to their SLVT twins, on extracted wires
# with the built tree's clocks. The timer reads extracted wires only from a
# SPEF file.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/6_1_fill_eco.spef
write_spef $eco_spef
read_spef $eco_spef
source $::env(FLOW_SCRIPTS)/top_eco_slew.tcl

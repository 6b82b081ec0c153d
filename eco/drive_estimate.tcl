# Placement estimate of the output drive ECO's new cells, in a session of its own
#
# eco/drive_outputs.tcl writes its database as 6_0_drive_estimate.odb in the
# results folder and runs this script with ECO_ESTIMATE_MODE set:
#   size    the test load (ECO_ESTIMATE_LOAD fF) on every output; for each pin
#           buffer the first size of ECO_ESTIMATE_SIZES that brings its pin
#           to ECO_ESTIMATE_TARGET ps or under, or the last
#   target  the test load on every output; the input
#           transition of each new cell and the transition at each output pin
#   budget  the constraints' loads; the setup and hold slack of each output
# and writes a Tcl dictionary to ECO_ESTIMATE_FILE. Each mode has a session of
# its own, since OpenSTA keeps the parasitics that it reduced for the first
# load that it timed.
#
# The ECO's own session cannot time the new wires: with the incremental global
# routing open on the routed database, its placement estimate read the wire
# from an old driver to a pin buffer as no wire at all (28.5 ps at the buffer's
# input on run U's database, where a session of its own read up to 278 ps),
# and insert_buffer stops with EST-0104 once an estimate has been made there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_drive_estimate.odb 6_1_fill.sdc
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

proc worst_slew {object} {
  expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}

set outputs [get_ports -filter "direction == output"]
set result {}
switch $::env(ECO_ESTIMATE_MODE) {
  size {
    # The smallest buffer of the list that brings each pin under the target
    set_load $::env(ECO_ESTIMATE_LOAD) $outputs
    estimate_parasitics -placement
    set sizes {}
    foreach cell [get_cells pin_drive_*] {
      set name [get_full_name $cell]
      set port [get_ports -of_objects [get_nets -of_objects [get_pins $name/Y]]]
      foreach size $::env(ECO_ESTIMATE_SIZES) {
        replace_cell $name ${size}_ASAP7_75t_L
        if {[worst_slew $port] <= $::env(ECO_ESTIMATE_TARGET)} {
          break
        }
      }
      dict set sizes $name [list $size [worst_slew $port] [get_full_name $port]]
    }
    set result [list sizes $sizes]
  }
  target {
    set_load $::env(ECO_ESTIMATE_LOAD) $outputs
    estimate_parasitics -placement
    set inputs {}
    foreach cell [get_cells {pin_drive_* pin_repeater_*}] {
      dict set inputs [get_full_name $cell] [worst_slew [get_pins [get_full_name $cell]/A]]
    }
    set pins {}
    foreach port $outputs {
      dict set pins [get_full_name $port] [worst_slew $port]
    }
    set result [list inputs $inputs pins $pins]
  }
  budget {
    estimate_parasitics -placement
    set setup {}
    set hold {}
    foreach port $outputs {
      dict set setup [get_full_name $port] [get_property $port slack_max]
      dict set hold [get_full_name $port] [get_property $port slack_min]
    }
    set result [list setup $setup hold $hold]
  }
  default {
    error "drive_estimate: unknown mode $::env(ECO_ESTIMATE_MODE)"
  }
}
set file [open $::env(ECO_ESTIMATE_FILE) w]
puts $file $result
close $file
puts "drive_estimate: $::env(ECO_ESTIMATE_MODE) written"

# Views for chip integration

set step $::env(HANDOFF_STEP)

# ASAP7's SIMPLE libraries put timing groups on output pins, which OpenSTA
# warns about once for each, and ignores.
if {[info commands ord::get_db] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

# Extract one level with the platform's rules at their only corner
if {$step eq "extract"} {
  read_db $::env(HANDOFF_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
  if {![file exists $::env(HANDOFF_SPEF)]} {
    puts "Error: no SPEF written from $::env(HANDOFF_ODB)"
    exit 1
  }
  puts "Wrote $::env(HANDOFF_SPEF)"
  exit 0
}

# Write the abstract, every occupied layer closed over the bounding box
if {$step eq "lef"} {
  read_db $::env(HANDOFF_ODB)
  set lef $::env(HANDOFF_LEF)
  write_abstract_lef -bloat_occupied_layers $lef

  # Narrow the Pad obstruction to the die's own obstruction over the notch.
  # The block draws nothing on Pad, and over the arms the obstruction would
  # keep the chip's supply vias off the M9 pins.
  set block [ord::get_db_block]
  set notch {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved] && [[$box getTechLayer] getName] eq "Pad"} {
      lappend notch [format "     RECT  %g %g %g %g ;" {*}[lmap value \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![llength $notch] || ![regsub {(\n    LAYER Pad ;\n)     RECT [^\n]*\n} $text "\\1[join $notch \n]\n" text]} {
    puts "Error: no Pad obstruction to narrow in $lef"
    exit 1
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "Wrote $lef"
  exit 0
}

# Read the libraries of one corner
proc read_libraries {corner with_tile} {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty $lib
  }
  if {$with_tile} {
    read_liberty $::env(HANDOFF_TILE_LIB_$corner)
  }
}

# Resolve one mode's constraints for the built tree at one corner, as
# sign-off reads them. Each corner has its own reference registers, the ones
# nearest the mean arrival of their clock there.
if {$step eq "sdc"} {
  set corner $::env(HANDOFF_CORNER)
  read_libraries $corner $::env(HANDOFF_WITH_TILE)
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  unset -nocomplain ::env(SCAN_EN_FREE)
  set source $::env(HANDOFF_SDC_IN)
  read_sdc $source

  # Name each clock's reference register
  set references {}
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set pin [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    lappend references "#   [get_name $clock]: [get_full_name $pin]"
  }

  # Write the constraints with a header of units and references
  set sdc $::env(HANDOFF_SDC_OUT)
  write_sdc -no_timestamp $sdc.body
  set file [open $sdc.body]
  set body [read $file]
  close $file
  file delete $sdc.body
  set design [lindex [split [file tail $source] .] 0]
  set mode [dict get {func functional shift "scan shift"} [lindex [split [file tail $source] .] 1]]
  set file [open $sdc w]
  puts $file "# $design $mode mode at $corner, resolved for the routed layout"
  puts $file "#"
  puts $file "# Written from constraints/[file tail $source] on the built clock trees. Port"
  puts $file "# delays count from the clock's arrival at a reference register, the one"
  puts $file "# nearest the mean arrival of its clock at $corner:"
  puts $file [join $references \n]
  puts $file "set_units -time ps -capacitance fF"
  puts -nonewline $file $body
  close $file
  puts "Wrote $sdc"
  exit 0
}

# Write the timing model of one corner from both netlists flat
# A session of its own keeps the model to its corner, since one with several
# corners gives every model the slow corner's clock to output. The tile's own
# views leave out the slew of the top's clock at the tile pins, and a model
# made on them came out up to 141 ps early on the soft outputs (run L, SS).
if {$step eq "model"} {
  set corner $::env(HANDOFF_CORNER)
  read_libraries $corner 0
  read_verilog $::env(HANDOFF_OUT)/eq_tile.v
  read_verilog $::env(HANDOFF_OUT)/mothwort_eq.v
  link_design -no_black_boxes mothwort_eq
  read_spef $::env(HANDOFF_OUT)/mothwort_eq.spef
  foreach tile [get_cells u_tile_*] {
    read_spef -path [get_full_name $tile] $::env(HANDOFF_OUT)/eq_tile.spef
  }
  puts "Linked mothwort_eq with [llength [get_cells u_tile_*]] eq_tile instances"

  # Read the functional constraints without port drivers. The model would
  # count a driver's delay into every arc from its port, the clock's included,
  # and the chip's own timing adds its real driver from the pin capacitance.
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(HANDOFF_SDC_IN)
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell

  set lib $::env(HANDOFF_LIB)
  write_timing_model -library_name [file rootname [file tail $lib]] $lib
  puts "Wrote $lib at $corner"

  # Draw the output tables again from flat timing of the routed layout
  source [file join [file dirname [info script]] handoff_outputs.tcl]
  handoff_characterize_outputs $lib $::env(HANDOFF_OUT)/mothwort_eq.spef
  exit 0
}

puts "Error: unknown step $step"
exit 1

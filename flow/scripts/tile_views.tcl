# Tile abstract and timing view

# Load one corner only, since a session with several gives every view the
# slow corner's clock to output
set corner $::env(CORNERS)
set source $::env(TILE_VIEW_SOURCE)
set stage [string index $source 0]
source $::env(PLATFORM_TCL)
foreach lib $::env(${corner}_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$source.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed tile, and estimate wires before routing
# extract_parasitics fills the database only: the timer sees the extracted
# wires once they are written and read back. Until commit fda0028 the views
# were written without that step, so with no wire at all: at FF the view gave
# scan_in a hold time of 95.7 ps, where the same netlist with its extracted
# wires gives 121.7 ps, and its clock tree path of 128.2 ps was 150.8 ps.
proc annotation_count {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> count] } {
    error "no count in the parasitic annotation report: $text"
  }
  return $count
}
if { $stage >= 5 } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/${source}_views.spef
  write_spef $spef
  set before [annotation_count]
  read_spef $spef
  set after [annotation_count]
  # Drivers without a load keep no parasitics; any more than 2% is a failed read
  if { $after * 50 > $before } {
    error "parasitics of $spef reach too few drivers: $after of $before left unannotated"
  }
  puts "Read $spef: $after of $before drivers left unannotated"
} else {
  if { $stage >= 4 } {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# Read the functional constraints without port drivers, with scan_en free so
# that the scan pins keep their arcs
set ::tile_views 1
set ::clock_tree_built [expr { $stage >= 4 }]
read_sdc $::env(PROJECT_ROOT)/constraints/eq_tile.func.sdc

# Write the timing model without the clock's source latency
set lib_file $::env(TILE_VIEW_DIR)/eq_tile_$::env(TILE_VIEW_NAME).lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name eq_tile_$::env(TILE_VIEW_NAME) $lib_file

# Give every input pin the slew limit of the kit's cells behind it (320 ps,
# the libraries' default_max_transition). The model has no limit of its own,
# so the top's repair and its slew check would otherwise pass any slew into
# the tile: in top run N, coefficient bits reached u_tile_14 with 1.05 ns,
# and flat timing read their input buffers 155 ps slower than the view did.
set stream [open $lib_file]
set text [read $stream]
close $stream
set limited 0
set lines {}
foreach line [split $text \n] {
  lappend lines $line
  if { [regexp {^\s*slew_derate_from_library\s*:} $line] } {
    lappend lines "  default_max_transition : 320;"
  }
  if { [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] } {
    lappend lines "${indent}max_transition : 320;"
    incr limited
  }
}
if { $limited == 0 || [lsearch -regexp $lines {default_max_transition}] < 0 } {
  error "No input pin or library header found in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "Wrote $lib_file from $source at $corner, $limited input pins limited to 320 ps of slew"

# Write the abstract, with every occupied layer closed over the core
set lef_file $::env(TILE_VIEW_DIR)/eq_tile.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# Close each obstruction over the whole wiring box, after checking that it
# lies inside, so that the abstract does not follow the outermost wire
proc microns { value } {
  regsub {\.?0+$} [format %.3f $value] {}
}
lassign $::env(TILE_WIRING_BOX) box_bottom box_top
set die [[ord::get_db_block] getDieArea]
set width [expr { double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
set box_rect [format "RECT  0 %s %s %s ;" [microns $box_bottom] [microns $width] [microns $box_top]]
set stream [open $lef_file]
set lines [split [read $stream] \n]
close $stream
set in_obstruction 0
set closed 0
set abstract {}
foreach line $lines {
  if { [string trim $line] eq "OBS" } {
    set in_obstruction 1
  } elseif { $in_obstruction && [string trim $line] eq "END" } {
    set in_obstruction 0
  } elseif { $in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2] } {
    if { $x1 < 0 || $x2 > $width || $y1 < $box_bottom - 1e-4 || $y2 > $box_top + 1e-4 } {
      error "obstruction $x1 $y1 $x2 $y2 of the abstract lies outside the wiring box"
    }
    set line $indent$box_rect
    incr closed
  }
  lappend abstract $line
}
if { $closed == 0 } {
  error "no obstruction in $lef_file"
}
set stream [open $lef_file w]
puts -nonewline $stream [join $abstract \n]
close $stream
puts "Wrote $lef_file, $closed obstructions closed over the wiring box"

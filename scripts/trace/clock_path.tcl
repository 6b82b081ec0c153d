# Clock paths to the tiles

suppress_msg 1212
sta::set_thread_count $::env(TRACE_THREADS)
set out $::env(TRACE_OUT)

# Load the flat design of one run
foreach lib $::env(TRACE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TRACE_TILE_NETLIST)
read_verilog $::env(TRACE_TOP_NETLIST)
link_design -no_black_boxes mothwort_eq
read_spef $::env(TRACE_TOP_SPEF)
set tiles [lsort -dictionary [lmap tile [get_cells u_tile_*] {get_full_name $tile}]]
foreach tile $tiles {
  read_spef -path $tile $::env(TRACE_TILE_SPEF)
}
puts "Read $::env(TRACE_TOP_SPEF) and $::env(TRACE_TILE_SPEF) for [llength $tiles] tiles"

# Read the functional constraints for the built tree
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)

# Write each tile's clock pin arrival and slew
set pins [open $out/tile_pins.txt w]
foreach tile $tiles {
  set pin [get_pins $tile/clkbuf_pin/A]
  puts $pins [format "%-10s %9.3f %9.3f %7.3f %7.3f" $tile \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
}
close $pins
puts "Wrote $out/tile_pins.txt"

# Report the launch clock path of one port register in each tile
# The register is the same in every tile, so that the paths compare stage by stage.
set register $::env(TRACE_REGISTER)
set paths $out/tile_paths.rpt
file delete $paths
foreach tile $tiles {
  set clock_pin [get_pins $tile/$register/CLK]
  sta::redirect_file_append_begin $paths
  puts "Tile $tile"
  report_checks -from $clock_pin -path_delay max -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin net} -digits 3
  sta::redirect_file_end
  puts "Traced $tile"
}
puts "Wrote $paths"

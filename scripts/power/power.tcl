# Workload power at TT

# Liberty gives timing groups from output ports in some cells, warned on every read
suppress_msg 1212

# read the kit and both levels
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mothwort_eq

# check that every leaf cell has a Liberty model
set leaves [sta::network_leaf_instances]
set missing 0
foreach instance $leaves {
  if {[$instance liberty_cell] eq "NULL"} {
    incr missing
    puts "Error: no Liberty cell for [get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {$missing > 0} {
  puts "Error: $missing instances without a Liberty cell"
  exit 1
}
set tiles [get_cells -filter "ref_name == eq_tile" *]
puts "Linked mothwort_eq with [llength $tiles] tiles and [llength $leaves] leaf cells"
if {[llength $tiles] != 16} {
  puts "Error: expected 16 eq_tile instances"
  exit 1
}

# read the top's parasitics, then each tile's under its instance, in the
# order of flat timing. Read the other way round, run O's workloads counted
# 4,881 drivers as partly annotated, where flat timing counted none.
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
} else {
  puts "Warning: no parasitics for the top's own nets"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}

# Count driven nets without parasitics. Dummy clock loads drive no net and
# are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated_drivers]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial_drivers]} {
  puts "Error: cannot read the parasitic annotation report"
  exit 1
}
set bare_nets 0
set listing none
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated drivers." $name]} {
    set listing partial
    continue
  }
  if {[string match "Found * unannotated drivers." $name]} {
    set listing unannotated
    continue
  }
  if {$listing ne "unannotated" || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] ne "NULL"} {
    incr bare_nets
  }
}
puts "Parasitics: $unannotated_drivers drivers unannotated, $bare_nets of them on a net, $partial_drivers partially annotated"

# Read the functional constraints of the built tree. They give the clocks,
# port drivers and loads and hold scan_en and scan_mode low.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# read the workload's activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Count the pins that took their activity from the SAIF. OpenSTA gives some
# pins of the clock network the clock's own activity, counted apart.
set pins 0
set from_saif 0
set from_clock 0
set unannotated [open $::env(POWER_UNANNOTATED) w]
foreach instance $leaves {
  foreach pin [get_pins -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      incr from_saif
    } elseif {$origin eq "clock"} {
      incr from_clock
    } else {
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $unannotated
set coverage [expr {100.0 * $from_saif / $pins}]
puts [format "Activity: %d of %d pins from the SAIF (%.2f%%), %d from the clock" $from_saif $pins $coverage $from_clock]

# report power for the whole design, then the tiles alone
report_power
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
lassign $design internal switching leakage total
set clock_total [lindex $design 15]
set tile_total 0.0
foreach tile $tiles {
  set tile_total [expr {$tile_total + [lindex [sta::instance_power $tile $scene] 3]}]
}

# write the figures in mW
set figures [open $::env(POWER_FIGURES) w]
puts $figures [format "total_mw %.4f" [expr {$total * 1e3}]]
puts $figures [format "internal_mw %.4f" [expr {$internal * 1e3}]]
puts $figures [format "switching_mw %.4f" [expr {$switching * 1e3}]]
puts $figures [format "leakage_mw %.4f" [expr {$leakage * 1e3}]]
puts $figures [format "clock_mw %.4f" [expr {$clock_total * 1e3}]]
puts $figures [format "tiles_mw %.4f" [expr {$tile_total * 1e3}]]
puts $figures [format "top_cells_mw %.4f" [expr {($total - $tile_total) * 1e3}]]
puts $figures "pins $pins"
puts $figures "saif_pins $from_saif"
puts $figures "clock_pins $from_clock"
puts $figures [format "coverage_pct %.2f" $coverage]
puts $figures "bare_nets $bare_nets"
puts $figures "partial_nets $partial_drivers"
puts $figures "leaf_cells [llength $leaves]"
close $figures
puts "Wrote $::env(POWER_FIGURES)"

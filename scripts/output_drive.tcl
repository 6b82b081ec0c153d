# Output drive of the top

set corner $::env(DRIVE_CORNER)
set loads $::env(DRIVE_LOADS)
set session $corner.$loads
set out $::env(DRIVE_OUT)
set target_load $::env(DRIVE_TARGET_LOAD)
set summary [open $out/$session.summary w]
set failures 0

# Print a line and keep it for the summary
proc record {line} {
  puts $line
  puts $::summary $line
  flush $::summary
}

# Record a verdict and count failures
proc verdict {passed line} {
  record "[expr {$passed ? "pass" : "FAIL"}]  $line"
  if {!$passed} {
    incr ::failures
  }
}

# Close the summary and leave with the session's verdict
proc finish {} {
  close $::summary
  if {$::failures} {
    puts "Session $::session FAIL: $::failures failures"
    exit 1
  }
  puts "Session $::session passed"
  exit 0
}

# Name at most five items
proc sample {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}])"
}

set_thread_count $::env(DRIVE_THREADS)
puts "Session $session on $::env(DRIVE_THREADS) threads"

# Read the kit's libraries and the tile's view of one corner
# ASAP7's SIMPLE libraries put timing groups on output pins, which OpenSTA
# warns about once for each, and ignores.
suppress_message STA 1212
foreach lib $::env(DRIVE_LIBS) {
  read_liberty $lib
}
read_db $::env(DRIVE_ODB)
set outputs [all_outputs]
puts "Read $::env(DRIVE_ODB), [llength $outputs] outputs"
if {![llength $outputs]} {
  verdict 0 "outputs $session: no output port in $::env(DRIVE_ODB)"
  finish
}

# Set the loads ahead of the parasitics
# OpenSTA keeps a net's reduced parasitics from its first delay calculation,
# so that a load set later leaves the wire's share as it was, and reading the
# parasitics again in the same session did not mend every output. Each load
# therefore has a session of its own. The first pattern that names a port
# gives its budget load.
proc budget_load {name} {
  foreach {pattern load} $::env(DRIVE_BUDGET_LOADS) {
    if {[string match $pattern $name]} {
      return $load
    }
  }
  return ""
}
set wanted [dict create]
foreach port $outputs {
  set name [get_full_name $port]
  set load [expr {$loads eq "target" ? $target_load : [budget_load $name]}]
  if {$load eq ""} {
    verdict 0 "loads $session: no budget load for $name in {$::env(DRIVE_BUDGET_LOADS)}"
    finish
  }
  dict set wanted $name $load
  set_load $load $port
}
read_spef $::env(DRIVE_SPEF)
puts "Read $::env(DRIVE_SPEF)"

# Read the functional constraints as sign-off does, the tree built and scan_en held low
# With the target load, leave out the constraints' own loads, which would
# otherwise replace it before the first delay calculation.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set skipped 0
if {$loads eq "target"} {
  rename set_load constraints_set_load
  proc set_load {args} {
    incr ::skipped
  }
}
read_sdc $::env(DRIVE_SDC)
if {$loads eq "target"} {
  rename set_load {}
  rename constraints_set_load set_load
}
puts "Read $::env(DRIVE_SDC)[expr {$skipped ? ", $skipped set_load commands left out" : ""}]"

# Check every output has its load
set differing {}
foreach port $outputs {
  set name [get_full_name $port]
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  if {abs($load - [dict get $wanted $name]) > 1e-3} {
    lappend differing [format "%s %.2f fF" $name $load]
  }
}
verdict [expr {![llength $differing]}] [format "loads %s: %d of %d outputs with the %s%s" \
  $session [expr {[llength $outputs] - [llength $differing]}] [llength $outputs] \
  [expr {$loads eq "target" ? "target load of $target_load fF" : "constraints' budget loads"}] [sample $differing]]

# Collect the nets from the last register or tile pin to each output
# The fan-in stops at the registers' and the tile's clock pins, which are
# left out, as is the port itself. It goes through constant pins too, so
# that the scan outputs keep their paths. Ask no port pin for is_clock,
# which crashes OpenSTA.
set cone_pins [dict create]
set drivers [dict create]
set lost {}
foreach port $outputs {
  set name [get_full_name $port]
  set nets [dict create]
  foreach pin [get_fanin -to $port -flat -trace_arcs all] {
    if {[get_property $pin is_port] || [get_property $pin is_register_clock]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
    if {[get_property $pin direction] eq "output"} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  set pins {}
  foreach net [dict values $nets] {
    lappend pins {*}[get_pins -quiet -of_objects $net]
  }
  dict set cone_pins $name $pins
  if {![llength $pins]} {
    lappend lost $name
  }
}
verdict [expr {![llength $lost]}] \
  "paths $session: [expr {[llength $outputs] - [llength $lost]}] of [llength $outputs] outputs traced to their drivers, [dict size $drivers] drivers[sample $lost]"

# Check every driver on those paths has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line]} {
    set listed 1
    continue
  }
  set name [string trim $line]
  if {$listed && [dict exists $drivers $name]} {
    lappend unannotated $name
  }
}
verdict [expr {$listed && ![llength $unannotated]}] \
  "parasitics $session: [expr {[dict size $drivers] - [llength $unannotated]}] of [dict size $drivers] drivers on output paths annotated[sample $unannotated]"

# Collect the pins of each output's drive stage
# The stage runs back from the port through the pin buffer and repeaters of
# the output drive ECO (DRIVE_STAGE_CELLS) to the driver before them, whose
# input is left out. The cells further back were signed off in release 1.0
# and are only reported.
set stage_pins [dict create]
foreach port $outputs {
  set name [get_full_name $port]
  set pins {}
  set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    lappend pins {*}[get_pins -quiet -of_objects $net]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set staged 0
    foreach pattern $::env(DRIVE_STAGE_CELLS) {
      if {[string match $pattern [get_full_name $cell]]} {
        set staged 1
      }
    }
    if {!$staged} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  dict set stage_pins $name $pins
}

# Worst of rise and fall, in ps
proc worst_slew {object} {
  expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}
}

# Worst slew over some pins, with the pin
proc worst_of {pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set value [worst_slew $pin]
    if {$value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  list $worst $worst_pin
}

# Measure each output's transition and the worst slew in its drive stage and
# in its whole paths
set figures [dict create]
set cone_worst {0.0 "" ""}
foreach port $outputs {
  set name [get_full_name $port]
  dict set figures $name [list [worst_slew $port] {*}[worst_of [dict get $stage_pins $name]]]
  lassign [worst_of [dict get $cone_pins $name]] value pin
  if {$value > [lindex $cone_worst 0]} {
    set cone_worst [list $value $pin $name]
  }
}
puts "Measured [llength $outputs] outputs"
record [format "info  whole paths %s: worst slew %.1f ps at %s (to %s), not judged" $session {*}$cone_worst]

# Find the outputs that the functional mode holds constant
# The scan outputs are gated by scan_mode, which the constraints hold low.
set constant {}
foreach port $outputs {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant [get_full_name $port]
  }
}
record "info  constants $session: [llength $constant] outputs held constant in the functional mode[sample $constant]"

# Take the worst setup or hold slack at each output, in ps
proc port_slacks {delay} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $delay -to $::outputs -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set name [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# Time the outputs against their budgets
set setup [dict create]
set hold [dict create]
if {$loads eq "budget"} {
  set setup [port_slacks max]
  set hold [port_slacks min]
  puts "Timed setup at [dict size $setup] and hold at [dict size $hold] outputs"
}

# Write one line for each output
proc number {value} {
  expr {$value eq "" ? "" : [format %.1f $value]}
}
set csv [open $out/$session.csv w]
puts $csv "port,corner,load_ff,transition_ps,setup_ps,hold_ps,stage_slew_ps,stage_pin"
foreach port $outputs {
  set name [get_full_name $port]
  lassign [dict get $figures $name] transition internal pin
  set setup_slack [expr {[dict exists $setup $name] ? [dict get $setup $name] : ""}]
  set hold_slack [expr {[dict exists $hold $name] ? [dict get $hold $name] : ""}]
  puts $csv [join [list $name $corner [format %g [dict get $wanted $name]] [number $transition] \
    [number $setup_slack] [number $hold_slack] [number $internal] $pin] ,]
}
close $csv
puts "Wrote $out/$session.csv"

# Judge the transitions at the target load, and report those at the budget loads
set over {}
set worst {0 none}
foreach port $outputs {
  set name [get_full_name $port]
  set transition [lindex [dict get $figures $name] 0]
  if {$transition > $::env(DRIVE_TARGET_SLEW)} {
    lappend over [list $transition $name]
  }
  if {$transition > [lindex $worst 0]} {
    set worst [list $transition $name]
  }
}
set over [lmap entry [lsort -real -decreasing -index 0 $over] {format "%s %.1f" [lindex $entry 1] [lindex $entry 0]}]
if {$loads eq "target"} {
  verdict [expr {![llength $over]}] [format "transition %s: worst %.1f ps at %s, %d of %d outputs over %s ps%s" \
    $session {*}$worst [llength $over] [llength $outputs] $::env(DRIVE_TARGET_SLEW) [sample $over]]
} else {
  record [format "info  transition %s: worst %.1f ps at %s with %s fF, %d of %d outputs over %s ps" \
    $session {*}$worst [dict get $wanted [lindex $worst 1]] [llength $over] [llength $outputs] $::env(DRIVE_TARGET_SLEW)]
}

# Judge the slew inside the output paths
set over 0
set worst {0 none none}
foreach port $outputs {
  set name [get_full_name $port]
  lassign [dict get $figures $name] transition internal pin
  if {$internal > $::env(DRIVE_INTERNAL_LIMIT)} {
    incr over
  }
  if {$internal > [lindex $worst 0]} {
    set worst [list $internal $pin $name]
  }
}
verdict [expr {$over == 0}] [format "drive stage slew %s: worst %.1f ps at %s (to %s), %d outputs with a pin over %s ps" \
  $session {*}$worst $over $::env(DRIVE_INTERNAL_LIMIT)]

# Judge the output budgets
if {$loads eq "budget"} {
  foreach check {setup hold} {
    set slacks [set $check]
    set negative {}
    set worst {}
    foreach port $outputs {
      set name [get_full_name $port]
      if {![dict exists $slacks $name]} {
        continue
      }
      set slack [dict get $slacks $name]
      if {$slack < 0} {
        lappend negative [list $slack $name]
      }
      if {![llength $worst] || $slack < [lindex $worst 0]} {
        set worst [list $slack $name]
      }
    }
    set untimed {}
    foreach port $outputs {
      set name [get_full_name $port]
      if {![dict exists $slacks $name] && $name ni $constant} {
        lappend untimed $name
      }
    }
    if {![llength $worst]} {
      verdict 0 "output $check $session: no output timed"
      continue
    }
    set negative [lmap entry [lsort -real -index 0 $negative] {format "%s %.1f" [lindex $entry 1] [lindex $entry 0]}]
    verdict [expr {![llength $negative] && ![llength $untimed]}] [format "output %s %s: worst %.1f ps at %s, %d negative, %d outputs untimed besides the constant ones%s" \
      $check $session {*}$worst [llength $negative] [llength $untimed] [sample [concat $negative $untimed]]]
  }
}

finish

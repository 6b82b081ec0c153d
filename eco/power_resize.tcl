# Power ECO resizing

# Choose the cells to resize in a session of its own (eco/power_select.tcl) on
# a copy of this database; returns its list of {instance old new}
proc power_select {sdc clock_ports keep {families {}}} {
  set database $::env(RESULTS_DIR)/6_0_power_select.odb
  set list $::env(RESULTS_DIR)/6_0_power_list.txt
  set log $::env(LOG_DIR)/6_0_power_select.log
  write_db $database
  file delete -force $list
  set command [list env ECO_POWER_DB=$database ECO_POWER_LIST=$list ECO_POWER_SDC=$sdc \
    ECO_POWER_CLOCK_PORTS=$clock_ports ECO_POWER_KEEP=$keep ECO_POWER_FAMILIES=$families \
    openroad -exit -no_init -no_splash -threads [ord::thread_count] $::env(PROJECT_ROOT)/eco/power_select.tcl]
  puts "power_select: selection session, log $log"
  if {[catch {exec {*}$command >& $log} message]} {
    error "the selection session failed, see $log: $message"
  }
  file delete $database
  set changes {}
  set file [open $list r]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 3} {
      error "unreadable line in $list: $line"
    }
    lappend changes $line
  }
  close $file
  return $changes
}

# Swap each master in place; returns the resized instances
proc power_resize {changes} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set resized {}
  foreach change $changes {
    lassign $change name old new
    set instance [$block findInst $name]
    if {$instance eq "NULL" || [[$instance getMaster] getName] ne $old} {
      error "power_resize: $name is not a $old"
    }
    set master [$db findMaster $new]
    if {$master eq "NULL" || [$master getWidth] > [[$instance getMaster] getWidth]} {
      error "power_resize: $new is missing or wider than $old"
    }
    set origin [$instance getOrigin]
    set orient [$instance getOrient]
    if {![$instance swapMaster $master]} {
      error "power_resize: $name cannot take $new"
    }
    if {[$instance getOrigin] ne $origin || [$instance getOrient] ne $orient} {
      error "power_resize: $name moved when it took $new"
    }
    lappend resized $instance
  }
  return $resized
}

# Signal nets on the resized cells' pins
proc power_nets {instances} {
  set nets [dict create]
  foreach instance $instances {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

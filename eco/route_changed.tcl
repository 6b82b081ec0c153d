# Routing of changed nets with every other wire held

set route_changed_script [file normalize [info script]]

# The router rips up and lays again the wires near any violation that it
# finds, neighbours and clock trunks included, and passes over the whole die.
# So the changed nets are routed in a second session on a copy of the
# database, in which every other signal net is special, its wires copied as
# special wires that the router reads only as obstacles, and the cells more
# than 4 um from the changed nets' guides are removed. Only the new wires come
# back into this session, copied item by item. A FIXED wire type holds nets
# too, but the router then found thousands of violations in such a cut copy.
#
# The router does not apply every end-of-line rule between a special wire and
# a new one: run V's routing session read 0 violations where sign-off found 8
# end-of-line markers between held and new wires. So once the new wires are
# back, the router's checker runs in a third session on the whole database,
# over the changed nets' guides and the new wires with 2 um around them; the
# held nets that it names beside a changed net become movable, and the
# changed nets that it names are routed again, up to ROUTE_CHANGED_ROUNDS
# rounds (three unless set). Markers between held nets alone stand in the
# database as it came and are not counted, nor are markers on one net alone
# (see route_changed_check).
#
# New wires keep off the tracks beside clock wires. In release 1.1 new wires
# ran beside the last trunk nets to two tiles and moved the clock at the
# tiles' port registers by up to 11.9 ps. In the second session each held
# clock wire carries an obstruction as wide as the tracks to keep free, and
# once the wires are back, a new wire that runs beside a clock wire for more
# than a set length stops the procedure. Clock nets never become movable.
#
# Call global_route -start_incremental before the edits, and route the nets
# before the fill goes back. A held wire can cover every access point of a new
# cell's pin; the nets named in such violations are then laid again, up to
# movable_limit of them, and with the default of 0 the procedure stops instead.

# Settings, unless the environment gives them
#
# ROUTE_CHANGED_CHECK_PART is the side in microns of the grid squares that cut
# the checker's area into parts. The checker's peak memory grows with a
# part's area and with the shapes in it, and each part costs a few seconds of
# reading. Measured with 546 nets on the tile (4 threads) and with run W's
# 1,259 changed nets on the top (8 threads), on the final databases:
#
#   Side (um)   Tile parts   Peak (GB)   Time (s)   Top parts   Peak (GB)   Time (s)
#   10          58           3.6         447
#   15          29           4.5         259
#   20          19           5.6         191        118         2.5         285
#   25          12           8.1         160        102         2.6         240
#   50          4            13.9        100        43          3.5         119
#   100                                             17          5.5         70
#   whole box                                       1           31          about 120
#
# The default keeps the dense tile near 6 GB. The top, whose area is mostly
# tiles, is checked in under half the time with 50 um parts, at 3.5 GB.
#
# ROUTE_CHANGED_CLOCK_GAP is the number of tracks kept free on either side of
# a clock wire on ROUTE_CHANGED_CLOCK_LAYERS, 0 to keep none. The nets named
# in the file ROUTE_CHANGED_GUARD_FILE, if set, are kept like clock nets:
# new wires keep off their next tracks and they are never laid again. A new wire may
# run beside a clock net's wires for ROUTE_CHANGED_CLOCK_RUN microns in all,
# which leaves room for the openings over the changed nets' pins. Two microns
# couple about 0.2 fF (run W's extraction gave 3.98 fF for 42 um beside a
# trunk net), a few tenths of a picosecond on a leaf net. The arrival
# comparisons of the views and of flat timing judge the clock itself.
foreach {name value} {
  ROUTE_CHANGED_CHECK_PART 20
  ROUTE_CHANGED_CHECK_SQUARES {17 21.3 13.1}
  ROUTE_CHANGED_ROUNDS 3
  ROUTE_CHANGED_CLOCK_GAP 1
  ROUTE_CHANGED_CLOCK_LAYERS {M2 M3 M4 M5 M6 M7}
  ROUTE_CHANGED_CLOCK_RUN 2
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

# Clock nets and the nets of ROUTE_CHANGED_GUARD_FILE, read when first asked
set route_changed_guard_source ""
set route_changed_guarded [dict create]
proc route_changed_guarded {net} {
  set source [expr {[info exists ::env(ROUTE_CHANGED_GUARD_FILE)] ? $::env(ROUTE_CHANGED_GUARD_FILE) : ""}]
  if {$source ne $::route_changed_guard_source} {
    set ::route_changed_guarded [dict create]
    set file [open $source r]
    foreach name [split [string trim [read $file]] \n] {
      dict set ::route_changed_guarded $name 1
    }
    close $file
    set ::route_changed_guard_source $source
    puts "route_changed: [dict size $::route_changed_guarded] nets kept like clock nets, from $source"
  }
  return [expr {[$net getSigType] eq "CLOCK" || [dict exists $::route_changed_guarded [$net getName]]}]
}

# Peak resident memory of this session in GB
proc route_changed_peak {} {
  set file [open /proc/self/status r]
  set status [read $file]
  close $file
  if {![regexp {VmHWM:\s+(\d+) kB} $status - peak]} {
    error "route_changed: no peak memory in /proc/self/status"
  }
  return [format %.1f [expr {$peak / 1048576.0}]]
}

# Across direction, pitch across and width of a routing layer in the keep-out
proc route_changed_layer {layer} {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list y [$layer getPitchY] [$layer getWidth]]
  }
  return [list x [$layer getPitchX] [$layer getWidth]]
}

# Run one of this script's sessions on a database written for it
proc route_changed_session {work kind log} {
  set command [list env ROUTE_CHANGED_WORK=$work ROUTE_CHANGED_KIND=$kind openroad -exit -no_init \
    -no_splash -threads [ord::thread_count] $::route_changed_script]
  set channel [open $log w]
  set pipe [open |[list {*}$command 2>@1] r]
  while {[gets $pipe line] >= 0} {
    puts $channel $line
    if {[regexp {route_changed|DRT-0195|DRT-0199|ERROR|Error} $line]} {
      puts $line
    }
  }
  close $channel
  if {[catch {close $pipe}]} {
    error "route_changed_nets: the $kind session failed, see $log"
  }
}

# Held signal nets whose pins all lie within 2 um of a violation of a report,
# other than the given nets and clock nets. Only such short nets are taken,
# since a movable net must stay inside the area that the route session keeps.
proc route_changed_around {report taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report r]
  set text [read $file]
  close $file
  set boxes {}
  foreach {- x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {round(($x1 - 2) * $dbu)}] [expr {round(($y1 - 2) * $dbu)}] \
      [expr {round(($x2 + 2) * $dbu)}] [expr {round(($y2 + 2) * $dbu)}]]
  }
  set found {}
  foreach instance [$block getInsts] {
    set box [$instance getBBox]
    foreach near $boxes {
      lassign $near x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
        continue
      }
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
            || [route_changed_guarded $net] || [llength [$net getBTerms]] > 0} {
          continue
        }
        set name [$net getName]
        if {$name in $taken || $name in $found} {
          continue
        }
        set inside 1
        foreach other [$net getITerms] {
          set pin [[$other getInst] getBBox]
          if {[$pin xMin] < $x1 || [$pin xMax] > $x2 || [$pin yMin] < $y1 || [$pin yMax] > $y2} {
            set inside 0
            break
          }
        }
        if {$inside} {
          lappend found $name
        }
      }
    }
  }
  return $found
}

# Route the named nets in the second session, the movable ones free too;
# returns the session's result and the movable nets, with the held nets that
# the remaining violations named added to them
proc route_changed_route {work names movable movable_limit round} {
  set block [ord::get_db_block]
  set file [open $work/nets.txt w]
  puts $file [join $names \n]
  close $file
  write_db $work/held.odb
  set attempt 0
  while {1} {
    incr attempt
    set file [open $work/movable.txt w]
    puts $file [join $movable \n]
    close $file
    file delete -force $work/wires.txt $work/drc.rpt
    set log $work/route_${round}_$attempt.log
    puts "route_changed_nets: detailed routing in a second session, log $log"
    route_changed_session $work route $log
    set file [open $work/wires.txt r]
    set result [read $file]
    close $file
    set violations [dict get $result violations]
    puts "route_changed_nets: $violations violations after detailed routing"
    if {$violations == 0} {
      break
    }

    # Accept violations against obstructions alone: the keep-out's
    # obstructions exist only in this session, and the router's checker reads
    # the copied wires next against the real layout
    set file [open $work/drc.rpt r]
    set report [read $file]
    close $file
    set real 0
    foreach line [split $report \n] {
      if {[string match "*srcs:*" $line] && ![regexp {^\s*srcs:(\s*obstruction:)+\s*(net:\S+\s*)?$} $line]} {
        incr real
      }
    }
    if {$real == 0} {
      puts "route_changed_nets: $violations violations against obstructions alone, left to the checker"
      break
    }

    # Find the held nets in the remaining violations
    set file [open $work/drc.rpt r]
    set blockers {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $name ni $names && $name ni $movable && $name ni $blockers
          && [$net getSigType] ni {POWER GROUND} && ![route_changed_guarded $net]} {
        lappend blockers $name
      }
    }
    close $file

    # With only supply or changed nets named, free the held nets on the cells
    # around each violation, so that the router can take another way. A new
    # wire against a supply via by a pin is such a case.
    if {[llength $blockers] == 0} {
      set blockers [route_changed_around $work/drc.rpt [concat $names $movable]]
    }
    if {[llength $blockers] == 0 || [llength $movable] + [llength $blockers] > $movable_limit} {
      error "route_changed_nets: $violations violations remain, against the held nets {$blockers},\
        see $work/drc.rpt"
    }
    lappend movable {*}$blockers
    puts "route_changed_nets: routing again with these nets movable: $movable"
  }
  file delete $work/held.odb
  return [list $result $movable]
}

# Copy the routed wires into this session; returns the nets other than the
# changed ones whose wires changed
proc route_changed_copy {result changed} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  # Create the block vias that the router made
  foreach {name boxes} [dict get $result vias] {
    if {[$block findVia $name] ne "NULL"} {
      continue
    }
    set via [odb::dbVia_create $block $name]
    $via setDefault 1
    foreach {layer x1 y1 x2 y2} $boxes {
      odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
  }

  # Copy the new wires, and check each against the routed one
  set encoder [odb::dbWireEncoder]
  set moved {}
  foreach {name copy} [dict get $result wires] {
    lassign $copy items raw
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set present {}
      for {set i 0} {$i < [$wire length]} {incr i} {
        lappend present [$wire getOpcode $i] [$wire getData $i]
      }
      if {$present eq $raw} {
        continue
      }
      if {$name ni $changed} {
        lappend moved $name
      }
      odb::dbWire_destroy $wire
    }
    $encoder begin [odb::dbWire_create $net]
    foreach item $items {
      set values [lrange $item 1 end]
      switch [lindex $item 0] {
        path {
          lassign $values layer type rule
          set layer [$tech findLayer $layer]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [[$block findNonDefaultRule $rule] getLayerRule $layer]
          }
        }
        point {
          $encoder addPoint {*}$values
        }
        tech_via {
          $encoder addTechVia [$tech findVia $values]
        }
        via {
          $encoder addVia [$block findVia $values]
        }
        rect {
          $encoder addRect {*}$values
        }
      }
    }
    $encoder end
    set wire [$net getWire]
    set copied {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend copied [$wire getOpcode $i] [$wire getData $i]
    }
    if {$copied ne $raw} {
      error "route_changed_nets: the copied wire of $name differs from the routed one"
    }
  }

  return $moved
}

# Widen a span to whole checker squares of 7 gcells along one axis, given
# the gcells' lower edges and the die's upper edge
proc route_changed_snap {edges low high top} {
  set start [lindex $edges 0]
  set end $top
  for {set k 0} {$k < [llength $edges]} {incr k 7} {
    if {[lindex $edges $k] <= $low} {
      set start [lindex $edges $k]
    }
    if {[lindex $edges $k] > $high} {
      set end [expr {[lindex $edges $k] - 1}]
      break
    }
  }
  return [list $start $end]
}

# Check the changed nets' wires with the router's checker in a session of its
# own, over their guides and the laid nets' wires with 2 um around them, cut
# into parts of a grid; returns the nets named in each marker that names one
# of the given nets and another net. Markers on one net alone are listed in
# the log and not returned: the checker reads such markers on the released 1.0
# database too (on nets that sign-off's routing and DRC checks pass), and
# three rounds of routing again in the first attempt of run W left them where
# they were.
#
# The checker cuts its box into squares of 7 by 7 gcells counted from the
# die's corner, checks each square with the shapes up to 2 um around it, and
# keeps the markers that touch the box. It ends the last square of a row or
# column at the box's edge, though, and a square cut short reads other markers
# on one net alone than the whole square (on run W's database, five markers on
# net _03586_ at a square's edge came and went with the box's upper edge). So
# each part is the box of what falls in one grid square, grown by 2 um so that
# every checker square whose shapes reach into the square's box is checked,
# then widened to whole checker squares. The parts then find the markers that
# a check of the whole die finds there, and a marker where parts overlap is
# counted once.
proc route_changed_check {work nets ours round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set side [expr {round($::env(ROUTE_CHANGED_CHECK_PART) * $dbu)}]

  # Gather the nets' guides and the laid nets' wires
  set rects {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach name $ours {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Cut them by the grid, one box for each square
  array set parts {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    set x1 [expr {$x1 - $margin}]
    set y1 [expr {$y1 - $margin}]
    set x2 [expr {$x2 + $margin}]
    set y2 [expr {$y2 + $margin}]
    for {set i [expr {$x1 / $side}]} {$i <= $x2 / $side} {incr i} {
      for {set j [expr {$y1 / $side}]} {$j <= $y2 / $side} {incr j} {
        set box [list [expr {max($x1, $i * $side)}] [expr {max($y1, $j * $side)}] \
          [expr {min($x2, ($i + 1) * $side)}] [expr {min($y2, ($j + 1) * $side)}]]
        if {[info exists parts($i,$j)]} {
          lassign $parts($i,$j) u1 v1 u2 v2
          set box [list [expr {min($u1, [lindex $box 0])}] [expr {min($v1, [lindex $box 1])}] \
            [expr {max($u2, [lindex $box 2])}] [expr {max($v2, [lindex $box 3])}]]
        }
        set parts($i,$j) $box
      }
    }
  }

  # Grow each part by 2 um and widen it to whole squares of the checker
  set grid [$block getGCellGrid]
  set die [$block getDieArea]
  set boxes {}
  foreach key [lsort -dictionary [array names parts]] {
    lassign $parts($key) x1 y1 x2 y2
    lassign [route_changed_snap [$grid getGridX] [expr {$x1 - $margin}] [expr {$x2 + $margin}] \
      [$die xMax]] x1 x2
    lassign [route_changed_snap [$grid getGridY] [expr {$y1 - $margin}] [expr {$y2 + $margin}] \
      [$die yMax]] y1 y2
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  set file [open $work/check_boxes.txt w]
  puts $file [join $boxes \n]
  close $file
  puts "route_changed_nets: checking [llength $boxes] parts of at most\
    $::env(ROUTE_CHANGED_CHECK_PART) um and 2 um around"

  # Check the parts in one session
  file delete -force $work/check.rpt {*}[glob -nocomplain $work/check_part_*.rpt]
  write_db $work/checked.odb
  route_changed_session $work check $work/check_$round.log
  file delete $work/checked.odb

  # Gather the markers, each once
  set seen [dict create]
  for {set part 1} {$part <= [llength $boxes]} {incr part} {
    set name $work/check_part_$part.rpt
    if {![file exists $name]} {
      error "route_changed_nets: the checker wrote no report for part $part, see $work/check_$round.log"
    }
    set file [open $name r]
    set marker {}
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        if {$marker ne ""} {
          dict set seen $marker 1
        }
        set marker {}
      }
      if {[string trim $line] ne ""} {
        append marker $line \n
      }
    }
    if {$marker ne ""} {
      dict set seen $marker 1
    }
    close $file
  }
  set text [join [dict keys $seen] ""]
  set file [open $work/check.rpt w]
  puts -nonewline $file $text
  close $file

  # Sort the markers by the nets that they name
  set markers {}
  set alone {}
  set count 0
  foreach line [split $text \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
      continue
    }
    if {![string match "srcs:*" [string trim $line]]} {
      continue
    }
    set named {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $named} {
        lappend named $name
      }
    }
    foreach name $named {
      if {$name in $ours} {
        if {[llength $named] > 1} {
          lappend markers $named
        } else {
          lappend alone $name
        }
        break
      }
    }
  }
  puts "route_changed_nets: the checker found $count markers in the parts, [llength $markers] of them\
    between a changed or laid net and another net, [llength $alone] on one changed or laid net alone\
    ([lsort -unique $alone])"
  return $markers
}

# Check that no new wire runs beside a clock wire, on the tracks that the
# keep-out holds free (one track at least), for more than the set length
proc route_changed_clock_check {names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {max(1, $::env(ROUTE_CHANGED_CLOCK_GAP))}]
  set limit [expr {round($::env(ROUTE_CHANGED_CLOCK_RUN) * $dbu)}]
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]

  # A wire on the next gap tracks of a clock wire lies less than this from
  # its edge; half a pitch more takes in the wider first and last M2 tracks
  # of each row
  set reach [dict create]
  foreach name $::env(ROUTE_CHANGED_CLOCK_LAYERS) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "route_changed_nets: no layer $name for the clock keep-out"
    }
    lassign [route_changed_layer $layer] across pitch width
    dict set reach $name [list $across $pitch [expr {round(($gap + 0.5) * $pitch) - $width}]]
  }

  # Index the clock wires by layer and track
  array set index {}
  foreach net [$block getNets] {
    if {![route_changed_guarded $net] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || ![dict exists $reach [set layer [[$shape getTechLayer] getName]]]} {
          continue
        }
        lassign [dict get $reach $layer] across pitch
        if {$across eq "y"} {
          set rect [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]]
        } else {
          set rect [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
        }
        for {set k [expr {[lindex $rect 0] / $pitch}]} {$k <= [lindex $rect 1] / $pitch} {incr k} {
          lappend index($layer,$k) [list [$net getName] {*}$rect]
        }
      }
    }
  }

  # Add up each new wire's run beside each clock net
  set runs [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {[route_changed_guarded $net] || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia] || ![dict exists $reach [set layer [[$shape getTechLayer] getName]]]} {
          continue
        }
        lassign [dict get $reach $layer] across pitch distance
        if {$across eq "y"} {
          lassign [list [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]] a1 a2 b1 b2
        } else {
          lassign [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]] a1 a2 b1 b2
        }
        set found {}
        for {set k [expr {($a1 - $distance) / $pitch}]} {$k <= ($a2 + $distance) / $pitch} {incr k} {
          if {![info exists index($layer,$k)]} {
            continue
          }
          foreach clock $index($layer,$k) {
            lassign $clock clock_name c1 c2 d1 d2
            set run [expr {min($b2, $d2) - max($b1, $d1)}]
            if {$run > 0 && max($c1 - $a2, $a1 - $c2) < $distance && $clock ni $found} {
              lappend found $clock
              dict lappend runs [list $name $clock_name $layer $c1] \
                [list [expr {max($b1, $d1)}] [expr {min($b2, $d2)}]]
            }
          }
        }
      }
    }
  }

  # Sum the runs by pair of nets, counting once where shapes overlap
  set pairs [dict create]
  set totals [dict create]
  foreach {key spans} $runs {
    lassign $key name clock_name
    set end ""
    set run 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span b1 b2
      if {$end eq "" || $b1 > $end} {
        incr run [expr {$b2 - $b1}]
        set end $b2
      } elseif {$b2 > $end} {
        incr run [expr {$b2 - $end}]
        set end $b2
      }
    }
    dict incr pairs [list $name $clock_name] $run
    dict incr totals $clock_name $run
  }

  # Report the clock nets with the most new wire beside them
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $totals]
  foreach {clock_name run} [lrange $ranked 0 9] {
    puts [format "route_changed_nets: %.3f um of new wires beside %s" [expr {double($run) / $dbu}] $clock_name]
  }
  set longest 0
  set over {}
  foreach {pair run} $pairs {
    set longest [expr {max($longest, $run)}]
    if {$run > $limit} {
      lappend over [format "%s beside %s for %.3f um" {*}$pair [expr {double($run) / $dbu}]]
    }
  }
  if {[llength $over] > 0} {
    error "route_changed_nets: [llength $over] new wires run beside clock wires for more than\
      $::env(ROUTE_CHANGED_CLOCK_RUN) um: [join $over {, }]"
  }
  puts [format "route_changed_nets: %d new wires beside clock wires, for %.3f um at most" \
    [dict size $pairs] [expr {double($longest) / $dbu}]]
}

proc route_changed_nets {nets {movable_limit 0}} {
  set block [ord::get_db_block]
  set work [file join $::env(OBJECTS_DIR) route_changed]
  file mkdir $work
  set start [clock seconds]

  # Take the changed nets' wires off
  set names {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "route_changed_nets: [$net getName] is a supply or special net"
    }
    lappend names [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_changed_nets: [llength $names] nets to route"

  # Route them globally
  global_route -end_incremental
  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "route_changed_nets: [$net getName] has no routing guides"
    }
  }

  # Route them in detail in a copy of the database, copy the wires back and
  # check them against every other wire; route again the nets that the
  # checker names
  set movable {}
  set moved {}
  set route $names
  for {set round 1} {1} {incr round} {
    lassign [route_changed_route $work $route $movable $movable_limit $round] result movable
    foreach name [route_changed_copy $result $names] {
      if {$name ni $moved} {
        lappend moved $name
      }
    }
    set markers [route_changed_check $work $nets [concat $names $moved] $round]
    if {[llength $markers] == 0} {
      break
    }
    set route {}
    set blockers {}
    foreach named $markers {
      foreach name $named {
        set net [$block findNet $name]
        if {$name in $names || $name in $moved} {
          if {$name ni $route} {
            lappend route $name
          }
        } elseif {$net ne "NULL" && $name ni $movable && $name ni $blockers
                  && [$net getSigType] ni {POWER GROUND} && ![route_changed_guarded $net]
                  && ![$net isSpecial]} {
          lappend blockers $name
        }
      }
    }
    puts "route_changed_nets: round $round leaves [llength $markers] markers on the nets {$route},\
      beside the held nets {$blockers}"
    if {$round == $::env(ROUTE_CHANGED_ROUNDS)} {
      error "route_changed_nets: [llength $markers] markers remain after $round rounds, see $work/check.rpt"
    }
    if {[llength $movable] + [llength $blockers] > $movable_limit} {
      error "route_changed_nets: more than $movable_limit held nets would have to move, see $work/check.rpt"
    }
    lappend movable {*}$blockers
    foreach name $route {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  # Save the routed database, then check the new wires' distance to the
  # clock wires
  write_db $work/routed.odb
  route_changed_clock_check [concat $names $moved]

  # Check that a wire reaches every pin of the changed nets
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set open {}
  foreach net $nets {
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $path_iterator begin $wire
      while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set pin [$term getBBox]
      set reached 0
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= [$pin xMax] && $x2 >= [$pin xMin] && $y1 <= [$pin yMax] && $y2 >= [$pin yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend open [$term getName]
      }
    }
  }
  if {[llength $open] > 0} {
    error "route_changed_nets: no wire reaches the pins $open"
  }

  # Check the antenna rules
  set antennas [check_antennas]
  if {$antennas > 0} {
    error "route_changed_nets: $antennas nets break the antenna rules"
  }
  puts "route_changed_nets: [llength $names] nets routed, 0 violations, [llength $moved] other nets laid\
    again ($moved), [expr {[clock seconds] - $start}] s"
}

# Third session: the router's checker over each part, on the whole database
# as it stands
if {[info exists ::env(ROUTE_CHANGED_WORK)] && $::env(ROUTE_CHANGED_KIND) eq "check"} {
  set work $::env(ROUTE_CHANGED_WORK)
  read_db $work/checked.odb
  set file [open $work/check_boxes.txt r]
  set boxes [split [string trim [read $file]] \n]
  close $file

  # Check each part with squares of each size in ROUTE_CHANGED_CHECK_SQUARES
  # and keep the markers found with every size, as sign-off's routing check
  # does. The checker cuts wires at its squares' edges, and at the flow's
  # 3.99 um squares it reads markers by those edges that larger squares do
  # not (run W's 30 markers on single new nets, and pairs of nets too).
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set part 0
  foreach box $boxes {
    incr part
    set start [clock seconds]
    set kept ""
    set first 1
    foreach size $::env(ROUTE_CHANGED_CHECK_SQUARES) {
      set step [expr {int($size * $dbu / 7)}]
      $grid resetGrid
      $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step + 1}] $step
      $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step + 1}] $step
      set report $work/check_part_${part}_$size.rpt
      file delete -force $report
      drt::check_drc -box $box -output_file $report
      set found {}
      if {[file exists $report]} {
        set file [open $report r]
        set marker ""
        foreach line [split [read $file] \n] {
          if {[string match "violation type:*" [string trim $line]] && $marker ne ""} {
            lappend found $marker
            set marker ""
          }
          if {[string trim $line] ne ""} {
            append marker $line \n
          }
        }
        if {$marker ne ""} {
          lappend found $marker
        }
        close $file
      }
      if {$first} {
        set kept $found
        set first 0
      } else {
        set both {}
        foreach marker $kept {
          if {$marker in $found} {
            lappend both $marker
          }
        }
        set kept $both
      }
    }
    set file [open $work/check_part_$part.rpt w]
    puts -nonewline $file [join $kept ""]
    close $file
    puts "route_changed: checked part $part of [llength $boxes], the box $box, [llength $kept] markers\
      with squares of $::env(ROUTE_CHANGED_CHECK_SQUARES) um, [expr {[clock seconds] - $start}] s,\
      [route_changed_peak] GB peak"
  }
}

# Second session: route the changed nets with every other wire held
if {[info exists ::env(ROUTE_CHANGED_WORK)] && $::env(ROUTE_CHANGED_KIND) eq "route"} {
  set work $::env(ROUTE_CHANGED_WORK)
  read_db $work/held.odb
  set block [ord::get_db_block]
  set free [dict create]
  set changed {}
  foreach list {nets movable} {
    set file [open $work/$list.txt r]
    foreach name [split [string trim [read $file]] \n] {
      if {$name eq ""} {
        continue
      }
      dict set free $name 1
      if {$list eq "nets"} {
        lappend changed $name
      }
    }
    close $file
  }

  # Mark the micron tiles within 4 um of the changed and movable nets' guides,
  # and the inner ones within 3 um, where the new wires must stay. A movable
  # net may reach far from the changed nets beside it.
  set dbu [$block getDbUnitsPerMicron]
  array set near {}
  array set inner {}
  foreach name [dict keys $free] {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set x1 [expr {[$box xMin] / $dbu}]
      set y1 [expr {[$box yMin] / $dbu}]
      set x2 [expr {[$box xMax] / $dbu}]
      set y2 [expr {[$box yMax] / $dbu}]
      for {set i [expr {$x1 - 4}]} {$i <= $x2 + 4} {incr i} {
        for {set j [expr {$y1 - 4}]} {$j <= $y2 + 4} {incr j} {
          set near($i,$j) 1
          if {$i >= $x1 - 3 && $i <= $x2 + 3 && $j >= $y1 - 3 && $j <= $y2 + 3} {
            set inner($i,$j) 1
          }
        }
      }
    }
  }
  proc route_changed_near {x1 y1 x2 y2} {
    global near dbu
    for {set i [expr {$x1 / $dbu}]} {$i <= $x2 / $dbu} {incr i} {
      for {set j [expr {$y1 / $dbu}]} {$j <= $y2 / $dbu} {incr j} {
        if {[info exists near($i,$j)]} {
          return 1
        }
      }
    }
    return 0
  }

  # Remove the cells far from them, except those of the nets to route
  set removed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[route_changed_near [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    set keep 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free [$net getName]]} {
        set keep 1
      }
    }
    if {!$keep} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  # Hold every other signal net. Its pins are disconnected, since the router's
  # pin access crashes on a special net's pin (dbITerm::setAccessPoint).
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  set shapes 0
  set clock_shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set clock [route_changed_guarded $net]
    $net clearGuides
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    set wire [$net getWire]
    $net setSpecial
    incr held
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set x1 [$shape xMin]
        set y1 [$shape yMin]
        set x2 [$shape xMax]
        set y2 [$shape yMax]
        if {![route_changed_near $x1 $y1 $x2 $y2]} {
          continue
        }
        incr shapes
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via {*}[$shape getViaXY] COREWIRE
          continue
        }
        # Give each box the direction across an even side, so that the router
        # reads it back as exactly this box
        set layer [$shape getTechLayer]
        if {$clock && [$layer getName] in $::env(ROUTE_CHANGED_CLOCK_LAYERS)} {
          lappend clock_shapes [list [$layer getName] $x1 $y1 $x2 $y2]
        }
        set dx [expr {$x2 - $x1}]
        set dy [expr {$y2 - $y1}]
        if {$dy % 2 == 0 && ($dx % 2 == 1 || $dy <= $dx)} {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 1
        } elseif {$dx % 2 == 0} {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE 2
        } else {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] COREWIRE 1
          odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 COREWIRE 1
        }
      }
    }
  }

  # Keep the new wires off the tracks beside the held clock wires. Each clock
  # wire gets an obstruction grown across its layer by the tracks to keep
  # free, of the layer's least effective width so that the router keeps the
  # least spacing to it and not the wide-wire spacing of M4 and up. The
  # obstructions open over the pins of the nets to route, on the pin's layer
  # and the two above, since they would cover the pins' access points.
  set tech [ord::get_db_tech]
  set gap $::env(ROUTE_CHANGED_CLOCK_GAP)
  set obstructions 0
  set openings 0
  array set windows {}
  proc route_changed_window {layer_name top x1 y1 x2 y2} {
    global windows dbu tech
    set layer [$tech findLayer $layer_name]
    if {[$layer getRoutingLevel] > $top + 2} {
      return
    }
    set grow [expr {2 * [lindex [route_changed_layer $layer] 1]}]
    set window [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    for {set i [expr {[lindex $window 0] / $dbu}]} {$i <= [lindex $window 2] / $dbu} {incr i} {
      for {set j [expr {[lindex $window 1] / $dbu}]} {$j <= [lindex $window 3] / $dbu} {incr j} {
        lappend windows($layer_name,$i,$j) $window
      }
    }
  }
  if {$gap > 0} {

    # Find the windows over the pins
    foreach name [dict keys $free] {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        set top 0
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
              set top [expr {max($top, [$layer getRoutingLevel])}]
            }
          }
        }
        set box [$iterm getBBox]
        foreach layer_name $::env(ROUTE_CHANGED_CLOCK_LAYERS) {
          route_changed_window $layer_name $top [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            foreach layer_name $::env(ROUTE_CHANGED_CLOCK_LAYERS) {
              route_changed_window $layer_name [[$box getTechLayer] getRoutingLevel] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
          }
        }
      }
    }

    # Cut each grown clock wire along its layer around the windows
    foreach shape $clock_shapes {
      lassign $shape layer_name x1 y1 x2 y2
      set layer [$tech findLayer $layer_name]
      lassign [route_changed_layer $layer] across pitch
      set grow [expr {$gap * $pitch}]
      if {$across eq "y"} {
        set y1 [expr {$y1 - $grow}]
        set y2 [expr {$y2 + $grow}]
      } else {
        set x1 [expr {$x1 - $grow}]
        set x2 [expr {$x2 + $grow}]
      }
      set pieces [list [list $x1 $y1 $x2 $y2]]
      set passed {}
      for {set i [expr {$x1 / $dbu}]} {$i <= $x2 / $dbu} {incr i} {
        for {set j [expr {$y1 / $dbu}]} {$j <= $y2 / $dbu} {incr j} {
          if {![info exists windows($layer_name,$i,$j)]} {
            continue
          }
          foreach window $windows($layer_name,$i,$j) {
            lassign $window w1 v1 w2 v2
            if {$window in $passed || $w1 >= $x2 || $w2 <= $x1 || $v1 >= $y2 || $v2 <= $y1} {
              continue
            }
            lappend passed $window
            if {$across eq "x"} {
              lassign [list $v1 $w1 $v2 $w2] w1 v1 w2 v2
            }
            set cut {}
            foreach piece $pieces {
              lassign $piece p1 q1 p2 q2
              if {$across eq "x"} {
                lassign [list $q1 $p1 $q2 $p2] p1 q1 p2 q2
              }
              if {$w2 <= $p1 || $w1 >= $p2} {
                lappend cut $piece
                continue
              }
              incr openings
              foreach {a b} [list $p1 [expr {min($w1, $p2)}] [expr {max($w2, $p1)}] $p2] {
                if {$b > $a} {
                  if {$across eq "y"} {
                    lappend cut [list $a $q1 $b $q2]
                  } else {
                    lappend cut [list $q1 $a $q2 $b]
                  }
                }
              }
            }
            set pieces $cut
          }
        }
      }
      foreach piece $pieces {
        set obstruction [odb::dbObstruction_create $block $layer {*}$piece]
        $obstruction setEffectiveWidth [$layer getWidth]
        incr obstructions
      }
    }
  }

  # Note the movable nets' shapes, which may stay where they are
  set kept [dict create]
  foreach name [dict keys $free] {
    set wire [[$block findNet $name] getWire]
    if {$name in $changed || $wire eq "NULL"} {
      continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        dict set kept "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]" 1
      }
    }
  }
  puts "route_changed: [llength $changed] nets to route, [expr {[dict size $free] - [llength $changed]}]\
    movable, $held held with $shapes wire shapes near them, $removed far cells removed,\
    [array size near] um2 kept"
  puts "route_changed: [llength $clock_shapes] clock wire shapes near them kept $gap tracks free with\
    $obstructions obstructions on $::env(ROUTE_CHANGED_CLOCK_LAYERS), opened $openings times over pins"

  # Route: one pass over the die for the new nets, then passes that repair
  # only around violations. The stock sequence would pass over the whole die
  # again in its rip-up-all steps (1, 2, 17, 25 and so on). Stop when the
  # violation count has not fallen in six passes, since a held wire may block.
  if {[info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
  detailed_route -single_step_dr -output_drc $work/drc.rpt -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  set violations [drt::detailed_route_num_drvs]
  set best $violations
  set since 0
  set pass 0
  while {$violations > 0 && $since < 6 && $pass < 40} {
    set offset [expr {-($pass % 7)}]
    set cost [expr {8 << min(3, $pass / 7)}]
    if {$pass % 7 == 6} {
      drt::step_dr 7 $offset 8 8 32 [expr {2 * $cost}] 0.95 2 0
    } else {
      drt::step_dr 7 $offset 8 $cost 32 [expr {2 * $cost}] 0.95 0 0
    }
    set violations [drt::detailed_route_num_drvs]
    incr pass
    if {$violations < $best} {
      set best $violations
      set since 0
    } else {
      incr since
    }
  }
  drt::step_end

  # Write the routed nets' wires item by item
  set wires {}
  set vias {}
  set decoder [odb::dbWireDecoder]
  foreach name [dict keys $free] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }

    # Check that the new shapes stay where every neighbour was kept
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[dict exists $kept "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"]} {
          continue
        }
        for {set i [expr {[$shape xMin] / $dbu}]} {$i <= [$shape xMax] / $dbu} {incr i} {
          for {set j [expr {[$shape yMin] / $dbu}]} {$j <= [$shape yMax] / $dbu} {incr j} {
            if {![info exists inner($i,$j)]} {
              error "route_changed: $name runs outside the kept area at ($i, $j) um"
            }
          }
        }
      }
    }

    # Read patch rectangles from the raw wire, since the decoder's rectangle
    # has no Tcl binding
    set rects {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 31) == 14} {
        lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
          [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      }
    }
    set items {}
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
      switch $code {
        0 {
          lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
        }
        4 {
          lappend items [list point {*}[$decoder getPoint]]
        }
        5 {
          lappend items [list point {*}[$decoder getPoint_ext]]
        }
        6 {
          set via [$decoder getVia]
          lappend items [list via [$via getName]]
          set boxes {}
          foreach box [$via getBoxes] {
            lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
          dict set vias [$via getName] $boxes
        }
        7 {
          lappend items [list tech_via [[$decoder getTechVia] getName]]
        }
        8 {
          set rects [lassign $rects rect]
          lappend items [list rect {*}$rect]
        }
        11 {
          lset items end [list {*}[lindex $items end] [[[$decoder getRule] getNonDefaultRule] getName]]
        }
        default {
          error "route_changed: wire item $code on $name"
        }
      }
    }
    set raw {}
    for {set i 0} {$i < [$wire length]} {incr i} {
      lappend raw [$wire getOpcode $i] [$wire getData $i]
    }
    lappend wires $name [list $items $raw]
  }
  set file [open $work/wires.txt w]
  puts $file [list violations $violations vias $vias wires $wires]
  close $file
  puts "route_changed: [expr {[llength $wires] / 2}] wires written, $violations violations,\
    [route_changed_peak] GB peak"
}

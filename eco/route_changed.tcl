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
# over the box of the changed nets' guides; the held nets that it names beside
# a changed net become movable, and the changed nets that it names are routed
# again, up to three rounds. Markers between held nets alone stand in the
# database as it came and are not counted, nor are markers on one net alone
# (see route_changed_check).
#
# Call global_route -start_incremental before the edits, and route the nets
# before the fill goes back. A held wire can cover every access point of a new
# cell's pin; the nets named in such violations are then laid again, up to
# movable_limit of them, and with the default of 0 the procedure stops instead.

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

    # Find the held nets in the remaining violations
    set file [open $work/drc.rpt r]
    set blockers {}
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $file]] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $name ni $names && $name ni $movable && $name ni $blockers
          && [$net getSigType] ni {POWER GROUND}} {
        lappend blockers $name
      }
    }
    close $file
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

# Check the changed nets' wires with the router's checker in a session of its
# own, over the box of their guides with 2 um around it; returns the nets named
# in each marker that names one of the given nets and another net. Markers on
# one net alone are listed in the log and not returned: the checker reads
# such markers on the released 1.0 database too (on nets that sign-off's
# routing and DRC checks pass), and three rounds of routing again in the
# first attempt of run W left them where they were.
proc route_changed_check {work nets ours round} {
  set block [ord::get_db_block]
  set box {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      if {$box eq ""} {
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$rect xMin])}] [expr {min($y1, [$rect yMin])}] \
          [expr {max($x2, [$rect xMax])}] [expr {max($y2, [$rect yMax])}]]
      }
    }
  }
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign $box x1 y1 x2 y2
  set file [open $work/check_box.txt w]
  puts $file [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  close $file
  file delete -force $work/check.rpt
  write_db $work/checked.odb
  route_changed_session $work check $work/check_$round.log
  file delete $work/checked.odb
  if {![file exists $work/check.rpt]} {
    error "route_changed_nets: the checker wrote no report, see $work/check_$round.log"
  }
  set file [open $work/check.rpt r]
  set text [read $file]
  close $file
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
  puts "route_changed_nets: the checker found $count markers in the box, [llength $markers] of them between\
    a changed or laid net and another net, [llength $alone] on one changed or laid net alone\
    ([lsort -unique $alone])"
  return $markers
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
                  && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
          lappend blockers $name
        }
      }
    }
    puts "route_changed_nets: round $round leaves [llength $markers] markers on the nets {$route},\
      beside the held nets {$blockers}"
    if {$round == 3} {
      error "route_changed_nets: [llength $markers] markers remain after three rounds, see $work/check.rpt"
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

# Third session: the router's checker over the changed nets' box, on the
# whole database as it stands
if {[info exists ::env(ROUTE_CHANGED_WORK)] && $::env(ROUTE_CHANGED_KIND) eq "check"} {
  set work $::env(ROUTE_CHANGED_WORK)
  read_db $work/checked.odb
  set file [open $work/check_box.txt r]
  set box [string trim [read $file]]
  close $file
  drt::check_drc -box $box -output_file $work/check.rpt
  puts "route_changed: checked the box $box"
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

  # Mark the micron tiles within 4 um of the changed nets' guides, and the
  # inner ones within 3 um, where the new wires must stay
  set dbu [$block getDbUnitsPerMicron]
  array set near {}
  array set inner {}
  foreach name $changed {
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
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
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

  # Route: one pass over the die for the new nets, then passes that repair
  # only around violations. The stock sequence would pass over the whole die
  # again in its rip-up-all steps (1, 2, 17, 25 and so on). Stop when the
  # violation count has not fallen in six passes, since a held wire may block.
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
  puts "route_changed: [expr {[llength $wires] / 2}] wires written, $violations violations"
}

# Top scan chains

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Find the clock port behind a flop's clock net, through buffers and gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return ""
}

# Sort the scan flops of each clock by their placed centres, in bands of
# 5.4 um from south to north, west to east in even bands and east to west in
# odd ones
set band_height [expr {int(5.4 * $microns)}]
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    utl::error FLW 731 "Scan flop [$inst getName] is clocked from '$clock', not from clk or reg_clk."
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set band [expr {(([$box yMin] + [$box yMax]) / 2) / $band_height}]
  dict lappend flops $clock [list $band [expr {$band % 2 ? -$x : $x}] $inst]
}
foreach clock {clk reg_clk} {
  set order {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend order [lindex $flop 2]
  }
  dict set flops $clock $order
}

# Follow a net back through buffers to the input port that drives it
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Find the gate that holds a chain output low outside test mode, behind the
# port's buffers, and return its input pin that carries the chain
proc chain_input {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match AND2* $master]} {
      break
    }
    set mode [lsearch -all -inline [lmap pin {A B} {driving_port [[$driver findITerm $pin] getNet]}] scan_mode]
    if {[llength $mode] != 1} {
      break
    }
    foreach pin {A B} {
      set iterm [$driver findITerm $pin]
      if {[driving_port [$iterm getNet]] ne "scan_mode"} {
        return $iterm
      }
    }
  }
  utl::error FLW 732 "$name is not driven by an AND2 gate with scan_mode on one input."
}

# Link a list of chain elements from a start net, and return the net that
# leaves the last one. Flops shift through SI and QN.
proc link {net elements} {
  set block [ord::get_db_block]
  foreach inst $elements {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }
  return $net
}

# Splice a run of flops into a chain just ahead of its output gate
proc splice {chain elements} {
  set gate_input [chain_input [format {scan_out[%d]} $chain]]
  set net [$gate_input getNet]
  $gate_input disconnect
  $gate_input connect [link $net $elements]
}

# The RTL wires chain k through u_tile_2k and u_tile_2k+1 into its output
# gate. Split the clk flops into 8 runs along the sort order, and splice run k
# in after the tiles of chain k, so that the tiles' chain pins keep their RTL
# nets and only the chain ports change.
set core_flops [dict get $flops clk]
set runs 8
set count [llength $core_flops]
for {set chain 0} {$chain < $runs} {incr chain} {
  splice $chain [lrange $core_flops [expr {$chain * $count / $runs}] [expr {($chain + 1) * $count / $runs - 1}]]
}

# Chain 8 holds the reg_clk flops. It must not end on a synchronizer's first
# stage, whose output can be metastable.
set port_flops [dict get $flops reg_clk]
set tail [lindex $port_flops end]
if {[string match *sync.stage* [$tail getName]]} {
  set port_flops [linsert [lrange $port_flops 0 end-1] 0 $tail]
}
splice 8 $port_flops

utl::info FLW 733 "Scan: [llength $core_flops] clk flops spliced after the 16 tiles of chains 0 to 7, [llength $port_flops] reg_clk flops in chain 8."

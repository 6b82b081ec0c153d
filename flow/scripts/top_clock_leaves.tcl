# Top clock leaves
#
# The tree builder can leave a register on a net of its tree that also drives
# clock buffers, far from that net's driver. In run N, u_lms.sum_exact[0]
# hung on a clock-gate branch with nine buffers spread over 61 um and reached
# 65.7 ps of clock slew at TT after extraction, against 60 ps. Move every such
# register down to the output of the nearest buffer on its net, stage by
# stage, until its net drives no clock buffer. Its clock then comes through
# as many stages as its neighbours' under the same gate.

set block [ord::get_db_block]

# Return the clock buffers that a net drives: buffers of the tree builder's
# list whose input is on the net
proc clock_buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $::env(CTS_BUF_LIST)} {
      lappend loads $inst
    }
  }
  return $loads
}

# Return the output net of a buffer
proc buffer_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "Clock buffer [$inst getName] has no output net"
}

set moved 0
set stages 0
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  foreach pin [get_pins -of_objects $register -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {$iterm eq "NULL"} {
      error "No clock pin on [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set steps 0
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        break
      }
      set buffers [clock_buffer_loads $net]
      if {[llength $buffers] == 0} {
        break
      }
      set nearest ""
      set best 0
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $buffer
          set best $distance
        }
      }
      $iterm disconnect
      $iterm connect [buffer_output_net $nearest]
      incr steps
      if {$steps > 16} {
        error "Clock pin of [$inst getName] still above the leaves after 16 stages"
      }
    }
    if {$steps > 0} {
      puts "Clock leaves: [$inst getName] moved down $steps stages to [[$iterm getNet] getName]"
      incr moved
      incr stages $steps
    }
  }
}
puts "Clock leaves: $moved registers moved down $stages stages to the nearest leaf buffer"

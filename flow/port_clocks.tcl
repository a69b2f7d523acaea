# Clock arrival at the port registers, sourced by the clock tree stage and the routed ECO
#
# Sign-off holds every register that a port reaches through buffers alone
# within 45.5 ps of those registers' mean clock arrival. On the top's fourth
# pass the source registers at the west end of the middle channel sat on four
# leaf buffers reached late through the channel, and eleven of them read
# 47.0 ps from the mean at SS (runs/top-fourth-eco.rst).

# The registers whose data pin a port reaches, or which reach an output port,
# through buffers and inverters alone.
proc port_registers {block} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach n $nets {
        foreach iterm [$n getITerms] {
          if {$input != [$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[regexp {^(BUF|INV|HB)} $master]} {
            set other [$inst findITerm [expr {$input ? "Y" : "A"}]]
            if {$other ne "NULL" && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
            dict set registers [$inst getName] $inst
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $registers]
}

# Each port register whose clock reaches it over late ps after the port
# registers' mean: its leaf clock buffer becomes master, and the dummy loads
# that the tree hung on that leaf net go. Returns the number of leaf nets so
# treated; with apply 0 it only reports.
proc speed_port_clocks {late master_name apply} {
  set block [ord::get_db_block]
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set clock_pins [[$iterm getInst] getName] $pin
    }
  }
  set arrivals [dict create]
  foreach inst [port_registers $block] {
    set name [$inst getName]
    if {![dict exists $clock_pins $name]} {
      error "port_clocks: $name has no clock pin in the timing graph"
    }
    dict set arrivals $name [list $inst [get_property [dict get $clock_pins $name] arrival_max_rise]]
  }
  set count [dict size $arrivals]
  if {$count == 0} {
    error "port_clocks: no port register found"
  }
  set sum 0.0
  dict for {name entry} $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / $count}]
  set leaves [dict create]
  set latest 0.0
  dict for {name entry} $arrivals {
    lassign $entry inst arrival
    set latest [expr {max($latest, $arrival - $mean)}]
    if {$arrival - $mean > $late} {
      set net [[$inst findITerm CLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict lappend leaves [[$iterm getInst] getName] $name
        }
      }
    }
  }
  puts [format "port_clocks: %d port registers, mean arrival %.1f ps, latest %.1f ps after it, %d leaf buffers over %.1f ps" \
    $count $mean $latest [dict size $leaves] $late]
  set master [[ord::get_db] findMaster $master_name]
  dict for {leaf names} $leaves {
    set inst [$block findInst $leaf]
    set net [[$inst findITerm Y] getNet]
    set dummies {}
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        lappend dummies [$iterm getInst]
      }
    }
    puts "port_clocks: $leaf ([[$inst getMaster] getName], [llength $dummies] dummy loads) clocks [llength $names] late port registers: [lrange $names 0 5]"
    if {$apply} {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "port_clocks: leaf driver $leaf is not a buffer"
      }
      $inst swapMaster $master
      foreach dummy $dummies {
        odb::dbInst_destroy $dummy
      }
    }
  }
  return [dict size $leaves]
}

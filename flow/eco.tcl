# Timing ECO on the routed level: flavour swaps, then buffers and sizing on the changed nets only

set corners {SS FF}
source flow/load.tcl
source flow/settings/$level.route.tcl
# A second round reads the first round's database: ECO_SOURCE names the
# database read, ECO_NAME the one written and the prefix of its files and
# cells. A round's own settings, where a level has them, come after the
# level's route settings and override them (flow/settings/LEVEL.ECO_NAME.tcl).
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "route"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
if {[file exists flow/settings/$level.$eco_name.tcl]} {
  source flow/settings/$level.$eco_name.tcl
}
# eco_repair 0 leaves out buffer, sizing and hold repair and the extracted
# slew buffers, so that a round makes only the edits its settings name.
if {![info exists eco_repair]} {
  set eco_repair 1
}
read_db $build/$eco_source.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Parasitics of the routed wires come from a session of their own
# (flow/extract.tcl), because extraction here would drop the router's patches
# from the database that this session writes.
foreach view $corners {
  read_spef -corner $view $build/$eco_source.spef
}
set stage ${eco_name}_before
source flow/timing_report.tcl

proc worst_hold {} {
  return [sta::worst_slack_scene [sta::find_scene FF] min]
}

# The data-path cells of a path, launching flop included, clock tree left out.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_L$} $master] || [regexp {^(ICG|BUFx(12|16|24)f?_)} $master]} {
      continue
    }
    lappend cells [get_full_name $inst]
  }
  return [lsort -unique $cells]
}

# flavour swaps
# An L cell and its SL twin share footprint and pins, so these keep every
# wire. Each round moves the L cells on the paths within the margin of
# missing setup at SS, and a swap that makes hold at FF worse goes back.
# find_timing_paths reads -slack_max in the constraints' unit (ps), so this
# value in seconds selects only the paths that miss setup, and
# eco_setup_margin acts here as 0 (found on the clock skew ECO,
# runs/clock-skew-eco.rst). It is left so, since the recorded rounds were
# made with it.
set margin [expr {$eco_setup_margin * 1e-12}]
set swapped {}
set reverted 0
set hold_floor [expr {min(0.0, [worst_hold])}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set path_ends [find_timing_paths -path_delay max -scenes SS -group_path_count $eco_paths \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  if {![llength $path_ends]} {
    break
  }
  set round_cells {}
  foreach path_end $path_ends {
    foreach name [path_cells $path_end] {
      if {$name ni $swapped && $name ni $round_cells} {
        lappend round_cells $name
      }
    }
  }
  if {![llength $round_cells]} {
    break
  }
  foreach name $round_cells {
    set master [get_property [get_cells $name] ref_name]
    replace_cell $name [regsub {_L$} $master _SL]
  }
  if {[worst_hold] < $hold_floor - 1e-13} {
    foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {min(0.0, $hold_floor)}]] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} {
          continue
        }
        set name [get_full_name $inst]
        if {$name in $round_cells} {
          set master [get_property $inst ref_name]
          replace_cell $name [regsub {_SL$} $master _L]
          set round_cells [lsearch -all -inline -not -exact $round_cells $name]
          incr reverted
        }
      }
    }
  }
  lappend swapped {*}$round_cells
  puts [format "eco round %d: %d cells to SL, setup worst %.1f ps at SS, hold worst %.1f ps at FF" $round \
    [llength $round_cells] [expr {[sta::worst_slack_scene [sta::find_scene SS] max] * 1e12}] [expr {[worst_hold] * 1e12}]]
  if {![llength $round_cells]} {
    break
  }
}
puts "eco: [llength $swapped] cells moved from L to SL, $reverted taken back for hold"
set list [open $build/${eco_name}_swaps.txt w]
puts $list [join $swapped \n]
close $list

# Every signal pin with its net, and its cell's place and footprint. Twin
# flavours count as one footprint, since they share their pin shapes.
proc pin_map {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} {
      continue
    }
    set footprint [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins [$inst getName]/[[$iterm getMTerm] getName] \
          [list [$net getName] $footprint [$inst getLocation] [$inst getOrient]]
      }
    }
  }
  return $pins
}

# The wire of every routed net, as the database encodes it.
proc wire_prints {block} {
  set prints [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set prints [$net getName] $data
  }
  return $prints
}

proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Nets whose pins changed net, moved or changed footprint, between two pin maps.
proc changed_nets {pins_before pins_after} {
  set changed [dict create]
  dict for {pin entry} $pins_after {
    if {![dict exists $pins_before $pin]} {
      dict set changed [lindex $entry 0] 1
    } elseif {[dict get $pins_before $pin] ne $entry} {
      dict set changed [lindex $entry 0] 1
      dict set changed [lindex [dict get $pins_before $pin] 0] 1
    }
  }
  dict for {pin entry} $pins_before {
    if {![dict exists $pins_after $pin]} {
      dict set changed [lindex $entry 0] 1
    }
  }
  return $changed
}

# A copy of a SPEF without the nets named in the dictionary skip.
proc filter_spef {source target skip} {
  set in [open $source]
  set out [open $target w]
  set names [dict create]
  set in_map 0
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index]} {
      set in_map 0
      set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
      if {[dict exists $skip $name] || [dict exists $skip [string map {\\ {}} $name]]} {
        set skipping 1
        incr dropped
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}

proc destroy_wires {block names} {
  set destroyed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# slew swaps
# The SL twin of an L cell drives harder with the same footprint and pins,
# so a swap keeps every wire. Levels that set eco_slew_swap_ps move the L
# driver of every net with a pin over that slew (ps, at SS, on the extracted
# wires) to SL; a swap that makes hold at FF worse than before goes back.
if {[info exists eco_slew_swap_ps]} {
  set hold_before [worst_hold]
  set slew_drivers {}
  foreach cell [get_cells *] {
    if {![string match *_L [get_property $cell ref_name]]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      set worst 0.0
      foreach pin [concat $output [get_pins -quiet -of_objects $net -filter "direction==input"]] {
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst > $eco_slew_swap_ps} {
        lappend slew_drivers [list [get_full_name $cell] $worst]
      }
    }
  }
  set slew_swapped {}
  foreach entry $slew_drivers {
    lassign $entry name worst
    set master [get_property [get_cells $name] ref_name]
    if {[llength [get_lib_cells -quiet */[regsub {_L$} $master _SL]]]} {
      replace_cell $name [regsub {_L$} $master _SL]
      lappend slew_swapped $name
      puts [format "eco: %s %s to SL, its net's worst pin %.1f ps at SS" $name $master $worst]
    }
  }
  set slew_reverted 0
  if {[worst_hold] < min(0.0, $hold_before) - 1e-13} {
    foreach name $slew_swapped {
      set master [get_property [get_cells $name] ref_name]
      replace_cell $name [regsub {_SL$} $master _L]
      incr slew_reverted
    }
  }
  puts [format "eco: %d drivers of nets over %.1f ps moved to SL, %d taken back for hold; hold worst %.1f ps at FF" \
    [llength $slew_swapped] $eco_slew_swap_ps $slew_reverted [expr {[worst_hold] * 1e12}]]
  set list [open $build/${eco_name}_swaps.txt a]
  puts $list [join $slew_swapped \n]
  close $list
}

# buffers and sizing
# Levels whose settings ask for it repair slew, setup and hold with new and
# resized cells, and only the nets those touch are routed again.
if {$eco_buffer_repair} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [pin_map $block]
  set wires_before [wire_prints $block]

  # repair
  # Fillers come out so that new and larger cells find room.
  remove_fillers
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -allow_congestion

  # useful skew, cut back
  # Levels that set eco_clock_late_buffers shorten each chain of clock_late
  # delay buffers that the clock tree stage put ahead of a leaf net
  # (flow/dru_top.clock.tcl) to that many buffers: the last buffer's loads
  # move to the output of the one that is kept, and the rest go. At the top
  # the delayed registers include the result port and merge registers, which
  # sign-off holds within 45.5 ps of the port registers' mean arrival, and
  # four buffers put them 90.7 ps late (runs/top-third-pass.rst).
  if {[info exists eco_clock_late_buffers]} {
    set chains 0
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clock_late* [$inst getName]]} {
        continue
      }
      set driver [eco_net_driver [[$inst findITerm A] getNet]]
      if {$driver ne "" && [string match clock_late* [[$driver getInst] getName]]} {
        continue
      }
      set chain [list $inst]
      while {1} {
        set next ""
        foreach load [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
          if {[$load isInputSignal] && [string match clock_late* [[$load getInst] getName]]} {
            set next [$load getInst]
          }
        }
        if {$next eq ""} {
          break
        }
        lappend chain $next
      }
      incr chains
      if {[llength $chain] <= $eco_clock_late_buffers} {
        continue
      }
      set kept_net [[[lindex $chain [expr {$eco_clock_late_buffers - 1}]] findITerm Y] getNet]
      set leaf_net [[[lindex $chain end] findITerm Y] getNet]
      foreach load [$leaf_net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $kept_net
        }
      }
      foreach buffer [lrange $chain $eco_clock_late_buffers end] {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
      }
    }
    if {$chains == 0} {
      error "eco: no clock_late chain found to cut back"
    }
    puts "eco: $chains clock_late chains cut back to $eco_clock_late_buffers buffers, $removed buffers removed"
  }

  # block outputs (flow/block_outputs.tcl)
  if {[info exists eco_block_output_reach]} {
    source flow/block_outputs.tcl
    set output_buffers [buffer_block_outputs $eco_block_output_reach $eco_block_output_slack $eco_block_output_buffer $eco_name]
    puts "eco: $output_buffers block outputs with a load farther than $eco_block_output_reach um and setup slack within $eco_block_output_slack ps, a buffer at each"
  }

  # clock pin slew on extracted wires
  # Sign-off holds clock pins to 60 ps at TT. At the top two leaf nets of the
  # decoder's issue clock reached 78.9 and 70.3 ps at TT on 19 pins behind a
  # BUFx16f whose own output had 11 ps: the slew is the leaf wire's
  # (runs/top-third-pass.rst). Levels that set eco_clock_pin_slew give the
  # register clock pins of a leaf net over that slew (in ps, at any loaded
  # corner) a clock buffer of their own at their centre.
  if {[info exists eco_clock_pin_slew]} {
    set slow_clocks [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $eco_clock_pin_slew} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          dict lappend slow_clocks [[$iterm getNet] getName] $iterm
        }
      }
    }
    set clock_master [[ord::get_db] findMaster $eco_clock_pin_buffer]
    set clock_buffers_added 0
    dict for {name loads} $slow_clocks {
      set net [$block findNet $name]
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      incr clock_buffers_added
      set buffer [odb::dbInst_create $block $clock_master ${eco_name}_clock_buffer_$clock_buffers_added]
      $buffer setLocation [expr {int($x / [llength $loads])}] [expr {int($y / [llength $loads])}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${eco_name}_clock_net_$clock_buffers_added]
      $output setSigType CLOCK
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      puts "eco: [llength $loads] clock pins of $name over $eco_clock_pin_slew ps, on a buffer of their own"
    }
  }

  # clock branches moved to another driver
  # Levels that set eco_clock_reparent give each named clock buffer a new
  # source: a chain of count buffers of the given master from the output net
  # of the named driver, placed beside the buffer, so that the driver's wire
  # runs to the chain and the chain drives only a short one. With the
  # buffer's own driver named, the entry inserts delay ahead of it. (A first
  # try spread the chain evenly between driver and buffer: the BUFx4 ahead of
  # u_engine3's pin driver then drove 48 um of wire into a BUFx16f and
  # delayed the pin by about 40 ps instead of 15, runs/clock-skew-eco.rst.)
  # At the top the tree builder took one subtree of 402 sinks 46 um east and
  # back 36 um west before its leaves, and those sinks were the latest of the
  # level by about 30 ps (runs/clock-skew-eco.rst).
  if {[info exists eco_clock_reparent]} {
    set reparent_buffers 0
    foreach entry $eco_clock_reparent {
      lassign $entry load_name driver_name master_name count
      set load [$block findInst $load_name]
      set driver [$block findInst $driver_name]
      set master [[ord::get_db] findMaster $master_name]
      if {$load eq "NULL" || $driver eq "NULL" || $master eq "NULL"} {
        error "eco: clock reparent entry $entry names no instance or master"
      }
      set input [$load findITerm A]
      set net [[$driver findITerm Y] getNet]
      lassign [$driver getLocation] driver_x driver_y
      lassign [$load getLocation] load_x load_y
      for {set index 1} {$index <= $count} {incr index} {
        incr reparent_buffers
        set buffer [odb::dbInst_create $block $master ${eco_name}_reparent_buffer_$reparent_buffers]
        $buffer setLocation $load_x $load_y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${eco_name}_reparent_net_$reparent_buffers]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
      }
      $input disconnect
      $input connect $net
      puts "eco: $load_name fed from $driver_name through $count $master_name"
    }
  }

  # clock delay buffers on early branches
  # The clock skew stage (flow/clock_skew.tcl) can only slow the drivers
  # that a sink shares with no later sink, by about 5 ps each. Levels that
  # set eco_clock_delay_room put one eco_clock_delay_buffer ahead of each
  # clock buffer, from the root down, whose every register and memory clock
  # pin lies more than that many ps (at SS, late) before the level's latest,
  # counting eco_clock_delay_step ps for each buffer put above it. The
  # extraction gives the arrivals, and the skew stage that follows fills
  # what is left in 5 ps steps.
  if {[info exists eco_clock_delay_room]} {
    set delay_master [[ord::get_db] findMaster $eco_clock_delay_buffer]
    set latest -1e30
    set late_of [dict create]
    set parent_of [dict create]
    set depth_of [dict create]
    foreach pin [all_registers -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      # Hardened blocks (clock_balance_skip_masters) carry their own tree,
      # which their pin's arrival leaves out, so they are no sinks here.
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"
          || [string match ICG* [[[$iterm getInst] getMaster] getName]]
          || ([info exists clock_balance_skip_masters]
              && [[[$iterm getInst] getMaster] getName] in $clock_balance_skip_masters)} {
        continue
      }
      set late [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $late)}]
      set chain {}
      set net [$iterm getNet]
      while {[set driver [eco_net_driver $net]] ne ""} {
        set node [$driver getInst]
        lappend chain $node
        set input [$node findITerm CLK]
        if {$input eq "NULL"} {
          set input [$node findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      set n [llength $chain]
      for {set index 0} {$index < $n} {incr index} {
        set node [lindex $chain $index]
        if {![dict exists $late_of $node] || [dict get $late_of $node] < $late} {
          dict set late_of $node $late
        }
        dict set depth_of $node [expr {$n - 1 - $index}]
        dict set parent_of $node [expr {$index + 1 < $n ? [lindex $chain [expr {$index + 1}]] : ""}]
      }
    }
    set spent [dict create]
    set delay_buffers 0
    foreach item [lsort -integer -index 1 [lmap {node depth} $depth_of {list $node $depth}]] {
      set node [lindex $item 0]
      set up [dict get $parent_of $node]
      set above [expr {$up ne "" && [dict exists $spent $up] ? [dict get $spent $up] : 0.0}]
      set room [expr {$latest - [dict get $late_of $node] - $above}]
      set input [$node findITerm A]
      if {$room > $eco_clock_delay_room && $up ne "" && $input ne "NULL"
          && [string match BUF* [[$node getMaster] getName]]} {
        incr delay_buffers
        lassign [$node getLocation] x y
        set buffer [odb::dbInst_create $block $delay_master ${eco_name}_clock_delay_$delay_buffers]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${eco_name}_clock_delay_net_$delay_buffers]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $output
        [$buffer findITerm Y] connect $output
        set above [expr {$above + $eco_clock_delay_step}]
      }
      dict set spent $node $above
    }
    puts [format "eco: %d clock delay buffers ahead of branches over %.1f ps before the latest sink (%.1f ps late)" \
      $delay_buffers $eco_clock_delay_room $latest]
  }

  # port register clocks (flow/port_clocks.tcl)
  if {[info exists eco_port_clock_late]} {
    source flow/port_clocks.tcl
    set port_leaves [speed_port_clocks $eco_port_clock_late $eco_port_clock_buffer 1]
    puts "eco: $port_leaves leaf clock buffers of late port registers made $eco_port_clock_buffer"
  }

  # input port nets over slew on extracted wires
  # The top's port buffers stand beside the logic they serve (port_buffers_at_loads),
  # so a west or east port drives the channel wire up to its buffer, up to 180 um,
  # with the drive that the constraints give the port: 25 such nets read up to 406 ps
  # against 320 at SS on the fourth pass's routed wires (runs/top-fourth-eco.rst).
  # Repair judges a net only from a cell's output, so levels that set
  # eco_port_slew_ps give each input port net whose loads read over that slew (ps,
  # at any loaded corner) a buffer at the port, which then drives the wire.
  if {[info exists eco_port_slew_ps]} {
    set port_master [[ord::get_db] findMaster $eco_port_slew_buffer]
    set core [$block getCoreArea]
    set port_buffers 0
    foreach port [all_inputs] {
      set bterm [sta::sta_to_db_port $port]
      set net [$bterm getNet]
      if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set worst 0.0
      foreach load [$net getITerms] {
        # port loads are port buffers, whose names hold no brackets
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          set pin [get_pins -quiet [string map {\\ {} [ {\[} ] {\]}} $name]]
        }
        if {$pin eq ""} {
          error "eco: no timing pin for $name"
        }
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      }
      if {$worst <= $eco_port_slew_ps} {
        continue
      }
      set box [$bterm getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
      incr port_buffers
      set buffer [odb::dbInst_create $block $port_master ${eco_name}_port_buffer_$port_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${eco_name}_port_net_$port_buffers]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      puts [format "eco: port %s reads %.1f ps at its loads, a buffer at the port" [$bterm getName] $worst]
    }
    puts "eco: $port_buffers input port nets over $eco_port_slew_ps ps, a buffer at each port"
  }

  # parasitics of the edited nets
  # The nets that the edits above rewired keep no valid extraction: a block
  # output's net now ends at its new buffer, and the wire it had belongs to
  # the buffer's output. With the extraction alone such nets read as bare
  # wire: the first try of this round, which buffered 1,099 engine outputs
  # so, found 4,131 hold endpoints where the unedited extraction had 748,
  # and was stopped. Every net gets the placement estimate, and the
  # extraction is read again without the edited nets, so that those and
  # every net that repair makes keep the estimate and all others their
  # extracted wires.
  set edited [changed_nets $pins_before [pin_map $block]]
  if {[dict size $edited]} {
    set_wire_rc -clock -layer $clock_wire_layer
    set kept_spef $build/${eco_name}_unedited.spef
    set dropped [filter_spef $build/$eco_source.spef $kept_spef $edited]
    estimate_parasitics -placement
    foreach view $corners {
      read_spef -corner $view $kept_spef
    }
    puts "eco: [dict size $edited] nets edited, $dropped of them left out of the extraction and estimated"
    set stage ${eco_name}_edited
    source flow/timing_report.tcl
  }


  if {$eco_repair} {
    repair_design -slew_margin $eco_slew_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    # Levels that name eco_hold_cells free those delay cells for hold repair
    # alone: the platform bars every *xp* cell, the hold buffers HB1xp67 to
    # HB4xp67 with them, and the top's first routed ECO took 1,593 buffers for
    # 748 endpoints.
    if {[info exists eco_hold_cells]} {
      unset_dont_use [get_lib_cells $eco_hold_cells]
    }
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    if {[info exists eco_hold_cells]} {
      set_dont_use [get_lib_cells $eco_hold_cells]
    }

    # slew on the extracted wires
    # repair_design judges slew on its own wire estimate, which missed the
    # detours of routed select nets in the engine's patch buffer (13 pins at up
    # to 353 ps against 320 on the extracted wires). Loads still over the limit
    # get a buffer of their own, placed at their centre.
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set slew_report [utl::teeStringEnd]
    set slow_loads {}
    set slew_lines [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report]
    # A violator line that the pattern does not read stops the stage.
    set violated_lines [regexp -all -line {\(VIOLATED\)} $slew_report]
    if {$violated_lines != [llength $slew_lines] / 2} {
      error "eco: $violated_lines slew violator lines, [expr {[llength $slew_lines] / 2}] of them read"
    }
    foreach {line pin} $slew_lines {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend slow_loads [[$iterm getNet] getName] $iterm
      }
    }
    set slew_master [[ord::get_db] findMaster $eco_slew_buffer]
    set slew_buffers 0
    dict for {name loads} $slow_loads {
      set net [$block findNet $name]
      set x 0
      set y 0
      foreach load $loads {
        lassign [$load getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      # Levels that set eco_slew_buffer_midway put the buffer halfway between the
      # net's driver and its slow loads: where the wire, not the loads, gives the
      # slew, a buffer at the loads reads the same slew at its own input.
      set driver [eco_net_driver $net]
      if {[info exists eco_slew_buffer_midway] && $eco_slew_buffer_midway && $driver ne ""} {
        lassign [$driver getAvgXY] found driver_x driver_y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
      incr slew_buffers
      set buffer [odb::dbInst_create $block $slew_master ${eco_name}_slew_buffer_$slew_buffers]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${eco_name}_slew_net_$slew_buffers]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
    }
    puts "eco: [dict size $slow_loads] nets over the slew limit on extracted wires, $slew_buffers buffers"
  } else {
    puts "eco: no repair in this round (eco_repair 0)"
  }

  # legalize
  # Only new and resized cells may move. Every other placed cell is locked
  # for the legalizer and placed again after it.
  set locked {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: $added new and $resized resized cells legalized"

  # changed nets
  # A net whose pins changed net, moved or changed footprint loses its wires.
  set changed [changed_nets $pins_before [pin_map $block]]
  # Levels that name eco_reroute_pins take the wires off those pins' nets
  # too, so that the router routes them from no wire rather than ripping up
  # their old one.
  if {[info exists eco_reroute_pins]} {
    foreach name $eco_reroute_pins {
      # the database keeps the brackets of bus bits escaped
      set iterm [$block findITerm [string map {[ {\[} ] {\]}} $name]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on pin $name to route again"
      }
      dict set changed [[$iterm getNet] getName] 1
      puts "eco: [[$iterm getNet] getName] on $name routed again from no wire"
    }
  }
  # Levels that set eco_reroute_drc name the router's marker report of the
  # round before (in the level's build folder): every signal net that a
  # marker names loses its wire too, so that the router routes it from no
  # wire. The engine's third round stayed at 88 markers (53 shorts, most on
  # the new hold and delay buffer nets) through its last 40 passes
  # (runs/clock-skew-eco.rst).
  if {[info exists eco_reroute_drc]} {
    set file [open $build/$eco_reroute_drc]
    set report [read $file]
    close $file
    set marked 0
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
      foreach item [split [string trim $names]] {
        if {[regexp {^net:(.+)$} $item -> name] && $name ni {VDD VSS}} {
          if {[$block findNet $name] eq "NULL"} {
            error "eco: no net $name of $eco_reroute_drc"
          }
          dict set changed $name 1
          incr marked
        }
      }
    }
    if {!$marked} {
      error "eco: no net read from $eco_reroute_drc"
    }
    puts "eco: $marked net names read from the markers of $eco_reroute_drc, routed again from no wire"
  }
  set destroyed [destroy_wires $block [dict keys $changed]]
  puts "eco: [dict size $changed] nets changed, wires taken off $destroyed"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/${eco_name}_congestion.rpt

  # full reroute
  # Levels that set eco_full_reroute take every signal and clock wire off and
  # route the whole level again on the incremental global route's guides:
  # the first pass over the die costs the same either way, and the router
  # starts from no wires instead of from wires that the new cells crowd.
  set full_reroute [expr {[info exists eco_full_reroute] && $eco_full_reroute}]
  if {$full_reroute} {
    set all_routed {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
        lappend all_routed [$net getName]
      }
    }
    puts "eco: full reroute, wires taken off [destroy_wires $block $all_routed] nets"
  }

  # detailed route
  # In a session of its own the router keeps routed nets in its first passes
  # and routes the ones without wire. It can stop at a pin without access
  # point (DRT-1231) on a net that the ECO left alone. That net then loses its
  # wire too and the route starts again.
  set routed [expr {[dict size $changed] == 0}]
  # The router names the pin only in its log, so the log is captured.
  for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $route_iterations -output_drc $build/${eco_name}_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
      if {![string match *DRT-1231* $message]} {
        error $message
      }
      set stuck {}
      foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
          set iterm [$block findITerm [string map {\\ {}} $pin]]
        }
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend stuck [[$iterm getNet] getName]
        }
      }
      if {![llength $stuck]} {
        error "$message: no net found for the pins the router named"
      }
      puts "eco: route stopped at DRT-1231, wires taken off [destroy_wires $block $stuck] more nets: $stuck"
      foreach name $stuck {
        dict set changed $name 1
      }
    } else {
      set routed 1
    }
  }
  if {!$routed} {
    error "detailed route stopped at DRT-1231 three times"
  }

  # fill
  set fillers [lsort -unique [concat $fill_cells [lmap flavour $flavours {format FILLER_ASAP7_75t_%s $flavour}] \
    [lmap flavour $flavours {format FILLERxp5_ASAP7_75t_%s $flavour}]]]
  filler_placement $fillers
  check_placement -verbose
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  # kept wires
  # Every net that the ECO did not change must keep its wire exactly.
  set wires_after [wire_prints $block]
  set unchanged 0
  set kept 0
  set lost 0
  set disturbed {}
  dict for {name data} $wires_before {
    set same [expr {[dict exists $wires_after $name] && [dict get $wires_after $name] eq $data}]
    if {!$same} {
      incr lost
    }
    if {![dict exists $changed $name]} {
      incr unchanged
      if {$same} {
        incr kept
      } else {
        lappend disturbed $name
      }
    }
  }
  puts "eco: $kept of $unchanged unchanged nets kept their wires, $lost of [dict size $wires_before] routed nets lost them"
  if {[llength $disturbed]} {
    puts "eco: unchanged nets rerouted: [lrange $disturbed 0 19]"
  }
  # The first routed ECO of the engine rerouted the whole block (1,482,026
  # violations at 60%). A route that takes the wires of more than half the
  # routed nets is such a full reroute, and stops the stage; the database is
  # written first so that it can be read.
  if {!$full_reroute && $lost > [dict size $wires_before] / 2} {
    write_db $build/${eco_name}_rerouted.odb
    error "the detailed route rerouted $lost of [dict size $wires_before] nets where the ECO changed [dict size $changed]"
  }
}

write_db $build/$eco_name.odb
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set stage $eco_name
source flow/timing_report.tcl

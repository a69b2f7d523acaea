# Clock skew ECO on the routed level: clock drivers to slower twins
#
# The flavours of a cell share footprint and pins, so the swaps keep every
# wire and the extraction of the routed database stays valid. Each swap moves
# a clock driver one step along the level's clock_skew_flavours (SL, L, then
# R where the level allows it). SL to L makes a driver about 5 ps slower at
# SS (4 to 6 ps on the engine's leaf buffers), L to R 6 to 10 ps, and each
# delays every sink below it. The clock tree can only be made
# later this way, so each sink is moved towards the latest late arrival of
# the level: the skew that the clock report reads is the latest late arrival
# less the earliest early one, and the early sinks are the ones that move.
#
# Run in three sessions (PHASE), because a session with both corners loaded
# reads a pin's early arrival at FF:
#   plan   SS alone: passes of swaps, each checked against the ceiling, the
#          clock pin slew and setup at SS; writes SOURCE_skew_plan.odb
#   hold   SS and FF: swaps on the capture side of hold misses at either
#          corner are taken back, with setup at SS held; writes skew.odb
#   report SS alone: the sinks' spread on skew.odb
# Sinks are register and memory clock pins (clock gates are part of the
# tree) and the clock pins of hardened blocks, whose own tree adds the clock
# tree paths of their Liberty view: the early one to the early arrival and
# the late one to the late arrival.

set phase $::env(PHASE)
set corners [expr {$phase eq "hold" ? {SS FF} : {SS}}]
source flow/load.tcl
source flow/flavours.tcl
read_clock_eco_libs
source flow/settings/$level.route.tcl
source flow/settings/$level.skew.tcl
set skew_source $::env(SKEW_SOURCE)
set ladder [expr {[info exists clock_skew_flavours] ? $clock_skew_flavours : {SL L}}]
foreach flavour $ladder {
  if {$flavour ni $flavours && $flavour ni $clock_eco_flavours} {
    error "clock_skew: flavour $flavour has no Liberty in this session"
  }
}
if {$phase eq "plan"} {
  read_db $build/$skew_source.odb
  foreach flavour $ladder {
    if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_$flavour] eq "NULL"} {
      read_lef -library [kit_cell_lefs $flavour]
    }
  }
} elseif {$phase eq "hold"} {
  read_db $build/${skew_source}_skew_plan.odb
} else {
  read_db $build/skew.odb
}
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
foreach view $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $view $build/$skew_source.spef
  } else {
    read_spef $build/$skew_source.spef
  }
}
set block [ord::get_db_block]

# clock tree paths of the hardened blocks' views at SS, in ps
set block_paths [dict create]
foreach lib [lsearch -all -inline $block_libs *_SS.lib] {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    error "clock_skew: no cell in $lib"
  }
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "clock_skew: no ${kind}_clock_tree_path rise in $lib"
    }
    dict set block_paths $cell $kind $value
  }
  puts [format "clock_skew: %s clock tree paths %.1f to %.1f ps at SS" $cell \
    [dict get $block_paths $cell min] [dict get $block_paths $cell max]]
}

# Levels that set clock_skew_flat_blocks take each block's own latency from
# flat timing instead (flow/clock_skew_blocks.tcl): early and late offset of
# its registers from its clock pin, by instance.
set block_offsets [dict create]
if {[info exists clock_skew_flat_blocks] && $clock_skew_flat_blocks} {
  set file [open $build/skew_flat/skew_blocks.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name early late
    dict set block_offsets $name [list $early $late]
    puts [format "clock_skew: %s own tree %.1f to %.1f ps at SS in flat timing" $name $early $late]
  }
  close $file
  if {![dict size $block_offsets]} {
    error "clock_skew: no block offsets in $build/skew_flat/skew_blocks.txt"
  }
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# sinks: instance name -> {sta pin, chain of driver names leaf first, master}
set sinks [dict create]
set gates [dict create]
set nodes [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set node [$driver getInst]
    lappend chain [$node getName]
    dict set nodes [$node getName] 1
    set input [clock_input $node]
    if {$input eq "" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  # A clock gate is no sink, but its chain serves the gating checks.
  if {[string match ICG* $master]} {
    dict set gates [$inst getName] $chain
  } else {
    dict set sinks [$inst getName] [list $pin $chain $master]
  }
}
puts "clock_skew: [dict size $sinks] sinks, [dict size $nodes] clock drivers"
if {![dict size $sinks]} {
  error "clock_skew: no clock sinks"
}

# early and late arrival of every sink at SS, ps
proc sink_arrivals {} {
  global sinks block_paths block_offsets
  set arrivals [dict create]
  dict for {name entry} $sinks {
    lassign $entry pin chain master
    set early [expr {[get_property $pin arrival_min_rise] * 1.0}]
    set late [expr {[get_property $pin arrival_max_rise] * 1.0}]
    if {[dict exists $block_offsets $name]} {
      # the offsets count from the output of the block's clock driver, the
      # first driver of its chain
      set driver_pin [get_pins [lindex $chain 0]/Y]
      lassign [dict get $block_offsets $name] early_offset late_offset
      set early [expr {[get_property $driver_pin arrival_min_rise] + $early_offset}]
      set late [expr {[get_property $driver_pin arrival_max_rise] + $late_offset}]
    } elseif {[dict exists $block_paths $master]} {
      set early [expr {$early + [dict get $block_paths $master min]}]
      set late [expr {$late + [dict get $block_paths $master max]}]
    }
    if {!($early > -1e9 && $early < 1e9 && $late > -1e9 && $late < 1e9)} {
      error "clock_skew: no arrival at sink $name"
    }
    dict set arrivals $name [list $early $late]
  }
  return $arrivals
}

proc spread_line {arrivals} {
  set early 1e30
  set late -1e30
  set first ""
  set last ""
  dict for {name pair} $arrivals {
    lassign $pair e l
    if {$e < $early} { set early $e; set first $name }
    if {$l > $late} { set late $l; set last $name }
  }
  return [list $early $late $first $last]
}

# flavour of a driver and its twin one step slower, or "" at the last step
proc master_flavour {master} {
  if {![regexp {^(?:BUF|ICG|INV)\S*_(SL|L|R)$} $master -> flavour]} {
    return ""
  }
  return $flavour
}
proc slower_master {master} {
  global ladder
  set flavour [master_flavour $master]
  set index [lsearch -exact $ladder $flavour]
  if {$flavour eq "" || $index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  set twin [regsub {_(SL|L|R)$} $master _[lindex $ladder [expr {$index + 1}]]]
  return [expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}]
}
# A step's size in ps at SS: clock_skew_steps by the flavour it goes to,
# else clock_skew_step.
proc swap_size {name} {
  global block clock_skew_step clock_skew_steps
  set flavour [master_flavour [slower_master [[[$block findInst $name] getMaster] getName]]]
  if {[info exists clock_skew_steps] && [dict exists $clock_skew_steps $flavour]} {
    return [dict get $clock_skew_steps $flavour]
  }
  return $clock_skew_step
}
proc swappable {name} {
  global block
  return [expr {[slower_master [[[$block findInst $name] getMaster] getName]] ne ""}]
}

# swapped holds the steps each driver has taken. A driver that goes back a
# step for any reason stays there (held), so that the passes do not swap it
# again.
set swapped [dict create]
set held [dict create]
proc swap_step {name} {
  global block swapped
  replace_cell $name [slower_master [[[$block findInst $name] getMaster] getName]]
  dict incr swapped $name
}
proc swap_back {name} {
  global block swapped held ladder
  set master [[[$block findInst $name] getMaster] getName]
  set index [lsearch -exact $ladder [master_flavour $master]]
  replace_cell $name [regsub {_(SL|L|R)$} $master _[lindex $ladder [expr {$index - 1}]]]
  dict incr swapped $name -1
  if {[dict get $swapped $name] == 0} {
    dict unset swapped $name
  }
  dict set held $name 1
}

# The deepest swapped driver of a chain that the other chain does not share.
proc deepest_own_swap {chain other} {
  global swapped
  foreach name $chain {
    if {[dict exists $swapped $name] && $name ni $other} {
      return $name
    }
  }
  return ""
}

proc sink_chain {inst_name} {
  global sinks gates
  if {[dict exists $sinks $inst_name]} {
    return [lindex [dict get $sinks $inst_name] 1]
  }
  if {[dict exists $gates $inst_name]} {
    return [dict get $gates $inst_name]
  }
  return {}
}

# launch and capture instance of a path, as database names. A path lists its
# pins from the endpoint back to the clock port when clocks are propagated:
# the capture instance is the first pin's, the launch instance the first
# sink found from the clock port on.
proc db_name {pin} {
  set inst [$pin instance]
  if {$inst eq "NULL" || $inst eq ""} {
    return ""
  }
  set db_inst [sta::sta_to_db_inst $inst]
  return [expr {$db_inst eq "NULL" ? "" : [$db_inst getName]}]
}
proc path_insts {path_end} {
  global sinks
  set pins [[$path_end path] pins]
  set launch ""
  # Only a sink's own clock pin marks the launch: a path from an input port
  # reaches its capture register's data pin, which is no launch (on the top's
  # first skew run the hold misses at fill_data ports were read so and kept
  # their capture-side swaps, runs/clock-skew-eco.rst).
  foreach pin [lreverse $pins] {
    set name [db_name $pin]
    if {$name ne "" && [dict exists $sinks $name]
        && [get_full_name $pin] eq [get_full_name [lindex [dict get $sinks $name] 0]]} {
      set launch $name
      break
    }
  }
  return [list $launch [db_name [lindex $pins 0]]]
}

# Swaps on the launch side of setup misses below floor (ps) go back, one per
# path and round, until none is left or no swap lies on those paths.
proc mend_setup {floor scene_args} {
  set taken 0
  for {set round 0} {$round < 50} {incr round} {
    set path_ends [find_timing_paths -path_delay max {*}$scene_args -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $floor]
    set reverted {}
    foreach path_end $path_ends {
      lassign [path_insts $path_end] launch capture
      set name [deepest_own_swap [sink_chain $launch] [sink_chain $capture]]
      if {$name ne "" && $name ni $reverted} {
        lappend reverted $name
      }
    }
    if {![llength $reverted]} {
      break
    }
    foreach name $reverted {
      swap_back $name
    }
    incr taken [llength $reverted]
  }
  return $taken
}

proc mend_hold {floor scene_args} {
  set taken 0
  for {set round 0} {$round < 50} {incr round} {
    set path_ends [find_timing_paths -path_delay min {*}$scene_args -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $floor]
    set reverted {}
    foreach path_end $path_ends {
      lassign [path_insts $path_end] launch capture
      set name [deepest_own_swap [sink_chain $capture] [sink_chain $launch]]
      if {$name ne "" && $name ni $reverted} {
        lappend reverted $name
      }
    }
    if {![llength $reverted]} {
      break
    }
    foreach name $reverted {
      swap_back $name
    }
    incr taken [llength $reverted]
  }
  return $taken
}

# worst slack over every path group, in the constraints' unit (ps)
proc worst {scene_args kind} {
  set path_ends [find_timing_paths -path_delay $kind {*}$scene_args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "clock_skew: no $kind path"
  }
  return [tcl::mathfunc::min {*}[lmap path_end $path_ends {get_property $path_end slack}]]
}

# one line a swapped driver: name and steps
proc write_swaps {file} {
  global swapped
  set list [open $file w]
  foreach name [lsort [dict keys $swapped]] {
    puts $list [list $name [dict get $swapped $name]]
  }
  close $list
}

# drivers by flavour, for the log
proc flavour_counts {} {
  global block nodes ladder
  set counts [dict create]
  foreach flavour $ladder {
    dict set counts $flavour 0
  }
  dict for {name unused} $nodes {
    set flavour [master_flavour [[[$block findInst $name] getMaster] getName]]
    if {[dict exists $counts $flavour]} {
      dict incr counts $flavour
    }
  }
  return [join [lmap {flavour count} $counts {format "%d %s" $count $flavour}] ", "]
}

# swaps already on the database (the hold and report phases read the plan's)
if {$phase ne "plan"} {
  set list [open $build/skew_swaps.txt]
  foreach line [split [string trim [read $list]] \n] {
    lassign $line name steps
    if {$name ne ""} {
      dict set swapped $name $steps
    }
  }
  close $list
}

# With both corners loaded a pin's early arrival is the one at FF, so the
# hold phase reads no spread.
if {$phase ne "hold"} {
  set arrivals [sink_arrivals]
  lassign [spread_line $arrivals] early late first last
  puts [format "clock_skew %s: sinks %.1f early (%s) to %.1f late (%s) at SS, skew %.1f ps, drivers %s" \
    $phase $early $first $late $last [expr {$late - $early}] [flavour_counts]]
}

if {$phase eq "plan"} {
  set setup_before [worst {} max]
  set setup_floor $clock_skew_setup_margin
  set ceiling [expr {$late + $clock_skew_tolerance}]
  puts [format "clock_skew plan: ceiling %.1f ps late, setup floor %.1f ps (worst %.1f before)" $ceiling $setup_floor $setup_before]
  set held_cleared 0
  for {set pass 1} {$pass <= $clock_skew_passes} {incr pass} {
    # room of each sink under the ceiling, and of each driver over its sinks
    set room [dict create]
    dict for {name pair} $arrivals {
      lassign $pair e l
      set r [expr {$ceiling - $l}]
      foreach node [lindex [dict get $sinks $name] 1] {
        if {![dict exists $room $node] || [dict get $room $node] > $r} {
          dict set room $node $r
        }
      }
    }
    # drivers from the root down: a driver whose every sink has room for a
    # step, beyond the steps chosen above it in this pass, is swapped
    set parent [dict create]
    set depth_of [dict create]
    dict for {name entry} $sinks {
      set chain [lindex $entry 1]
      set n [llength $chain]
      for {set i 0} {$i < $n} {incr i} {
        set node [lindex $chain $i]
        dict set depth_of $node [expr {$n - 1 - $i}]
        dict set parent $node [expr {$i + 1 < $n ? [lindex $chain [expr {$i + 1}]] : ""}]
      }
    }
    set order [lsort -integer -index 1 [lmap {k v} $depth_of {list $k $v}]]
    set spent [dict create]
    set chosen {}
    foreach item $order {
      set node [lindex $item 0]
      set up [dict get $parent $node]
      set above [expr {$up ne "" && [dict exists $spent $up] ? [dict get $spent $up] : 0.0}]
      if {![dict exists $held $node] && [swappable $node]
          && [dict get $room $node] - $above >= [set step [swap_size $node]]} {
        lappend chosen $node
        set above [expr {$above + $step}]
      }
      dict set spent $node $above
    }
    # Drivers held after a step back get one more try once nothing else has
    # room: most went back for a step above them that was itself taken back.
    if {![llength $chosen] && [dict size $held] && !$held_cleared} {
      puts "clock_skew plan pass $pass: no driver with room for a step, [dict size $held] held drivers free again"
      set held [dict create]
      set held_cleared 1
      continue
    }
    if {![llength $chosen]} {
      puts "clock_skew plan pass $pass: no driver with room for a step"
      break
    }
    foreach node $chosen {
      swap_step $node
    }
    # Over the clock pin slew, the deepest swap on the sink's chain goes back.
    # Over the ceiling, the deepest of this pass's swaps on it goes back
    # first: an RVT step high in the tree pushes many sinks over, and taking
    # back their own leaf swaps instead held those leaves at SL for good.
    set over_taken 0
    set fresh [dict create]
    foreach node $chosen {
      dict set fresh $node 1
    }
    for {set round 0} {$round < 20} {incr round} {
      set arrivals [sink_arrivals]
      set reverted {}
      dict for {name pair} $arrivals {
        lassign $pair e l
        lassign [dict get $sinks $name] pin chain master
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set node ""
        if {$slew > $clock_skew_pin_slew} {
          set node [deepest_own_swap $chain {}]
        } elseif {$l > $ceiling} {
          foreach candidate $chain {
            if {[dict exists $fresh $candidate]} {
              set node $candidate
              break
            }
          }
          if {$node eq ""} {
            set node [deepest_own_swap $chain {}]
          }
        }
        if {$node ne "" && $node ni $reverted} {
          lappend reverted $node
        }
      }
      if {![llength $reverted]} {
        break
      }
      foreach node $reverted {
        swap_back $node
        dict unset fresh $node
      }
      incr over_taken [llength $reverted]
    }
    set setup_taken [mend_setup $setup_floor {}]
    set arrivals [sink_arrivals]
    lassign [spread_line $arrivals] early late first last
    set earliest [lrange [lsort -real -index 1 [lmap {k v} $arrivals {list $k [lindex $v 0] [lindex $v 1]}]] 0 4]
    foreach item $earliest {
      lassign $item name e l
      set chain [lindex [dict get $sinks $name] 1]
      set flavours_on_chain [lmap node $chain {master_flavour [[[$block findInst $node] getMaster] getName]}]
      puts [format "  early sink %s: %.1f early, %.1f late, drivers %s" $name $e $l $flavours_on_chain]
    }
    puts [format "clock_skew plan pass %d: %d swaps, %d back for ceiling or slew, %d back for setup; sinks %.1f to %.1f, skew %.1f ps, setup worst %.1f ps, drivers %s" \
      $pass [llength $chosen] $over_taken $setup_taken $early $late [expr {$late - $early}] [worst {} max] [flavour_counts]]
  }
  write_db $build/${skew_source}_skew_plan.odb
  write_swaps $build/skew_swaps.txt
} elseif {$phase eq "hold"} {
  set hold_ff [worst {-scenes FF} min]
  set hold_ss [worst {-scenes SS} min]
  set setup_ss [worst {-scenes SS} max]
  puts [format "clock_skew hold: before, hold worst %.1f ps at FF and %.1f at SS, setup worst %.1f at SS" $hold_ff $hold_ss $setup_ss]
  set hold_taken 0
  set setup_taken 0
  for {set round 0} {$round < 10} {incr round} {
    set taken [expr {[mend_hold $clock_skew_hold_margin {-scenes FF}] + [mend_hold $clock_skew_hold_margin {-scenes SS}]}]
    set taken_setup [mend_setup $clock_skew_setup_margin {-scenes SS}]
    incr hold_taken $taken
    incr setup_taken $taken_setup
    if {$taken + $taken_setup == 0} {
      break
    }
  }
  puts [format "clock_skew hold: %d swaps back for hold, %d for setup; hold worst %.1f ps at FF and %.1f at SS, setup worst %.1f at SS, drivers %s" \
    $hold_taken $setup_taken [worst {-scenes FF} min] [worst {-scenes SS} min] [worst {-scenes SS} max] [flavour_counts]]
  write_db $build/skew.odb
  write_swaps $build/skew_swaps.txt
} else {
  puts [format "clock_skew report: setup worst %.1f ps at SS, hold worst %.1f ps at SS" [worst {} max] [worst {} min]]
}

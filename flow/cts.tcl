# Clock tree, timing repair at both corners, detailed placement

set corners {SS FF}
source flow/load.tcl
source flow/settings/$level.route.tcl
read_db $build/place.odb
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 and M5 at 19 to 20.
set_wire_rc -clock -layer $clock_wire_layer

# scan enable
# Placement repair passes over a net held by case analysis, so the scan
# enable left its port unbuffered to every scan flop (120 ns of slew). It is
# buffered here with its case analysis lifted, and the constraints are read
# again once the tree is built.
unset_case_analysis [get_ports scan_en]

# tie cells
# Synthesis leaves one tie cell for each constant, so one TIELO of the
# engine drove the D pins of 51 filter flops across the interpolator, at
# 717 ps of slew against the flops' 320 ps (runs/first-full-pass.rst). Each
# load now gets a tie cell of its own beside it.
foreach tie_port $tie_ports {
  lassign [split $tie_port /] tie_cell tie_pin
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $tie_library/$tie_cell/$tie_pin
}
estimate_parasitics -placement
repair_design

# memory clock pins
# The tree builder would put the memories on a macro tree of their own,
# clocked well before the flops. They come off the tree now and hang on the
# nearest leaf of the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      set net [$iterm getNet]
      lappend memory_clocks [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "memory clock pins off the tree: [llength $memory_clocks]"
if {[file exists flow/$level.clock_sinks.tcl]} { source flow/$level.clock_sinks.tcl }

# clock gates
# The gated branches set the insertion delay, so their gates take the
# strongest SLVT cell with the same pins.
foreach inst [$block getInsts] {
  if {[regexp {^ICGx\d+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  }
}

# tree
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $clock_root_buffer -buf_list $clock_buffers

# leaf drivers to their registers
# The tree builder leaves the leaf buffers of a small gated tree at the
# branch points of its H-tree: on the top's fourth pass the 16 leaves of the
# decoder's issue clock stood 30 to 54 um from their registers, and one of
# them gave 151.9 ps of clock pin slew at TT on the routed wires against
# sign-off's 60 ps (runs/top-fourth-pass.rst). Levels that set
# clock_leaf_reach (um) move each leaf driver whose registers lie farther
# than that to their centre, with the dummy loads that the tree hung on it,
# before the branches are balanced; its wire then runs from the stronger
# driver above.
if {[info exists clock_leaf_reach]} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves_moved 0
  set farthest_before 0.0
  set farthest_after 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set dummies {}
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      } else {
        set registers_only 0
      }
    }
    if {$driver eq "" || !$registers_only || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set x 0.0
    set y 0.0
    set far 0.0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
      set far [expr {max($far, abs($sink_x - $driver_x) + abs($sink_y - $driver_y))}]
    }
    set far [expr {$far / $dbu}]
    if {$far <= $clock_leaf_reach} {
      continue
    }
    set x [expr {round($x / [llength $sinks])}]
    set y [expr {round($y / [llength $sinks])}]
    set after 0.0
    foreach sink $sinks {
      lassign [$sink getAvgXY] found sink_x sink_y
      set after [expr {max($after, abs($sink_x - $x) + abs($sink_y - $y))}]
    }
    set farthest_before [expr {max($farthest_before, $far)}]
    set farthest_after [expr {max($farthest_after, $after / $dbu)}]
    foreach dummy $dummies {
      lassign [$dummy getLocation] dummy_x dummy_y
      $dummy setLocation [expr {$dummy_x + $x - $driver_x}] [expr {$dummy_y + $y - $driver_y}]
    }
    $driver setLocation $x $y
    incr leaves_moved
  }
  puts [format "leaf drivers moved to their registers: %d (farthest register %.1f um before, %.1f um after)" \
    $leaves_moved $farthest_before $farthest_after]
}

# Each memory clock pin joins the register tree of its own clock, on the leaf
# net whose driver is nearest to the pin. Where a clock also reaches clock
# gates, the tree builder gives its registers a root of their own, named
# with _regs.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves $tree [list $net [$iterm getAvgXY]]
      }
    }
  }
}
foreach entry $memory_clocks {
  lassign $entry iterm root
  set tree [expr {[dict exists $leaves ${root}_regs] ? "${root}_regs" : $root}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf [dict get $leaves $tree] {
    lassign $leaf net location
    lassign $location found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# clock balance
# The tree builder treats the clock gates as macros and balances their
# branches against the free tree only coarsely, so whole gated branches land
# 20 to 30 ps early or late. Levels without the setting skip this step.
if {[info exists clock_balance_passes]} {
  source flow/clock_balance.tcl
  set balance_prefix clock_balance

  # memory clock buffers
  # A memory clock pin on a shared leaf took that leaf's flops to 101 ps of
  # slew at SS. Each memory gets a copy of its leaf driver instead, fed from
  # the net above the leaf, so it arrives with the flops.
  foreach entry $memory_clocks {
    set iterm [lindex $entry 0]
    set leaf_driver [[net_driver [$iterm getNet]] getInst]
    lassign [$iterm getAvgXY] found x y
    balance_buffer [$leaf_driver getMaster] [[$leaf_driver findITerm A] getNet] [list $iterm] \
      [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
  }

  set_propagated_clock [all_clocks]
  balance_clock_branches {estimate_parasitics -placement} {} {}
  puts "clock balance buffers: $balance_buffers"
}

# scan order by clock leaf
# Chains were stitched by location before the tree existed, so neighbours
# in a chain often hang on different leaves and each such hop fails hold.
# Inside every run of directly linked scan flops the middle flops are
# regrouped by leaf, so most hops stay on one leaf. The first and last flop
# of each run keep their places, and so does every net around the run.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm SI] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]] || [[$driver findITerm QN] getNet] ne $input} {
    lappend heads $inst
  }
}
set regrouped 0
set leaf_changes_before 0
set leaf_changes_after 0
foreach head $heads {
  set run [list $head]
  while {[set next [scan_successor [[[lindex $run end] findITerm QN] getNet]]] ne ""} {
    lappend run $next
  }
  if {[llength $run] < 4} {
    continue
  }
  set leaf_index {}
  set keyed {}
  for {set index 0} {$index < [llength $run]} {incr index} {
    set leaf [[[[lindex $run $index] findITerm CLK] getNet] getName]
    dict lappend leaf_index $leaf $index
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  for {set index 1} {$index < [llength $run] - 1} {incr index} {
    set inst [lindex $run $index]
    set indices [dict get $leaf_index [[[$inst findITerm CLK] getNet] getName]]
    set mean [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}]
    lappend keyed [list $mean $index $inst]
  }
  set order [concat [list $first] [lmap entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}] [list $last]]
  foreach {list counter} [list $run leaf_changes_before $order leaf_changes_after] {
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[[[lindex $list $index] findITerm CLK] getNet] ne [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }
  for {set index 1} {$index < [llength $order]} {incr index} {
    set scan_input [[lindex $order $index] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
  }
  incr regrouped [llength $run]
}
puts "scan flops regrouped by leaf: $regrouped, leaf changes along the chains $leaf_changes_before before, $leaf_changes_after after"

# Port budgets count from the tree's mean arrival, so the constraints are
# read again on the built tree.
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {[file exists flow/$level.clock.tcl]} { source flow/$level.clock.tcl }

# port register clocks
# Sign-off holds the port registers within 45.5 ps of their mean clock
# arrival. On the top's fourth pass eleven source registers at the west end
# of the middle channel read 47.0 ps at SS on the routed wires
# (runs/top-fourth-pass.rst). Levels that set cts_port_clock_late (ps, on
# the placement estimate at SS) make the leaf buffers of later port
# registers the strongest clock buffer and take off their dummy loads
# (flow/port_clocks.tcl), leaving the rest of the margin to the route.
if {[info exists cts_port_clock_late]} {
  source flow/port_clocks.tcl
  estimate_parasitics -placement
  puts "port register leaves made $cts_port_clock_buffer: [speed_port_clocks $cts_port_clock_late $cts_port_clock_buffer 1]"
}
detailed_placement

# timing repair
# The regrouped chains have new scan hops that the first repair_design never
# saw: on the routed engine 30 of them broke the flops' slew limit
# (runs/first-full-pass.rst), so the design is repaired again here.
estimate_parasitics -placement
# Levels that set block_output_reach buffer the outputs of their hardened
# blocks whose loads lie far and whose setup is short (flow/block_outputs.tcl).
if {[info exists block_output_reach]} {
  source flow/block_outputs.tcl
  puts "block outputs buffered at the pin: [buffer_block_outputs $block_output_reach $block_output_slack $block_output_buffer cts]"
  estimate_parasitics -placement
}
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
# Levels that name hold_cells free those delay cells for hold repair alone
# (the platform bars every *xp* cell, the hold buffers HB1xp67 to HB4xp67
# with them).
if {[info exists hold_cells]} {
  unset_dont_use [get_lib_cells $hold_cells]
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
if {[info exists hold_cells]} {
  set_dont_use [get_lib_cells $hold_cells]
}
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/cts.odb

# reports
estimate_parasitics -placement
set stage cts
source flow/timing_report.tcl

# checks
source flow/checks.tcl

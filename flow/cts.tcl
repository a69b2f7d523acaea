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

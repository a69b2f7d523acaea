# Global route, judged on its parasitics

set corners {SS FF}
source flow/load.tcl
source flow/settings/$level.route.tcl
# Levels that balance their clock on a global route start from the
# database that flow/clock_route_balance.tcl wrote.
set source_stage [expr {[info exists grt_clock_balance] && $grt_clock_balance ? "clock_balanced" : "cts"}]
read_db $build/$source_stage.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# clock rules
# The tree builder gives its upper nets a double-spacing rule. With the
# engine's 2.7 um grid the router dropped some of those rules for congestion
# and then stopped in its incremental pass after repair (GRT-0183, heap
# underflow), so the clock nets are routed at the default rule.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# route
# The engine's overflow stayed near 120 of two million gcell tracks through
# 20 more iterations, at 30 s each, all in the patch buffer under the M5
# straps. The detailed router takes so few, so global routing stops after 10
# iterations and the report gives the overflow that is left.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $build/congestion.rpt -verbose

# Repair on the global route's parasitics, where the level's settings ask
# for it. At the top, global routing made a 400 um scan net from the spine
# to an engine's scan input 743 ps long behind one buffer (2.2 ns of slew),
# and turned the clock stage's hold into a 26 ps miss at FF. On the routed
# engine, scan hops and a shared tie net broke the flops' 320 ps slew limit
# 147 times, where the placement estimate had seen three
# (runs/first-full-pass.rst). Each repeater reroutes its nets here.
if {$grt_repair} {
  estimate_parasitics -global_routing
  # grt_slew_margin (percent) makes repair aim below the slew limit: the
  # top's port input nets read up to 427 ps at SS on the routed wires where
  # the global route's estimate had them under 320 (runs/top-third-eco.rst).
  repair_design {*}[expr {[info exists grt_slew_margin] ? [list -slew_margin $grt_slew_margin] : {}}]
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $cts_setup_margin
  # Levels may give the global route a hold margin of its own
  # (grt_hold_margin) and free their hold cells for this repair alone, as
  # after the tree.
  proc grt_hold {} {
    global hold_cells grt_hold_margin hold_margin cts_setup_margin
    if {[info exists hold_cells]} {
      unset_dont_use [get_lib_cells $hold_cells]
    }
    repair_timing -hold -hold_margin [expr {[info exists grt_hold_margin] ? $grt_hold_margin : $hold_margin}] \
      -setup_margin $cts_setup_margin
    if {[info exists hold_cells]} {
      set_dont_use [get_lib_cells $hold_cells]
    }
  }
  if {$grt_hold_repair} {
    grt_hold
  }
  # Timing repair undoes some of the slew repair: on the top's fifth pass
  # it removed 24 buffers, sized 34 cells up and added 78 hold buffers, and
  # a fresh estimate then read 45 pins over the 320 ps limit, SDFHx1 QN nets
  # of five loads among them (runs/top-fifth-pass.rst). Levels that set
  # grt_repair_after_timing repair the design once more, at the same target.
  if {[info exists grt_repair_after_timing] && $grt_repair_after_timing} {
    estimate_parasitics -global_routing
    repair_design {*}[expr {[info exists grt_slew_margin] ? [list -slew_margin $grt_slew_margin] : {}}]
    # That repair took the fifth pass's worst hold at FF from +15.3 to
    # +0.5 ps, so hold is repaired once more after it.
    if {$grt_hold_repair} {
      grt_hold
    }
  }
  global_route -start_incremental -allow_congestion
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $build/congestion_after_repair.rpt
}
check_placement -verbose
write_db $build/global_route.odb

# reports
estimate_parasitics -global_routing
# pins over their slew limit on the global route's parasitics, for the log
puts "pins over the slew limit on the global route: [sta::max_slew_violation_count]"
set stage global_route
source flow/timing_report.tcl

# checks
source flow/checks.tcl

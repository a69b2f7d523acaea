# Placement: electrical repair and detailed placement

source flow/load.tcl
read_db $build/global_place.odb
read_constraints constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# Placement blockages of the floorplan (the top's engine channels) keep the
# global placer's cells out; repair and later stages may put buffers there.
set blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr blockages
  }
}
puts "placement blockages taken off after global placement: $blockages"

# port buffers
# A buffer at each port that switches: in the first full pass five engine
# ports (rst_n, two scan inputs and outputs stitched after synthesis, and
# win_req_credit) met their logic directly, which signoff's electrical check
# fails (runs/first-full-pass.rst).
buffer_ports

# The top's west and east pins lie at the die edge beside the engines, where
# the only free rows are the channel between two engines. Their buffers
# crowded the channel's mouth and overflowed the global route there, so on
# levels that ask for it each port buffer stands toward the logic it serves.
# Beside the logic, an input port drove up to 182 um of channel wire with
# the drive that the constraints give it, and 25 such nets read up to 406 ps
# against 320 at SS on the fourth pass's routed wires; repair judges a net
# only from a cell's output, so it never mends them (runs/top-fourth-eco.rst).
# Levels that set port_buffer_reach (um) keep each buffer within that reach
# of its port, first along the port's own axis (into the channel), and
# stagger the buffers between half and all of the reach so that their pins
# spread along the channel; repair then buffers the rest of the way.
if {[info exists port_buffers_at_loads] && $port_buffers_at_loads} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set moved 0
  set reached 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set far_net [[$buffer findITerm [expr {[$iterm isInputSignal] ? "Y" : "A"}]] getNet]
      set points {}
      foreach far [$far_net getITerms] {
        if {[$far getInst] ne $buffer} {
          lappend points [lrange [$far getAvgXY] 1 2]
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      if {[info exists port_buffer_reach]} {
        set box [$bterm getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set dx [expr {$x - $port_x}]
        set dy [expr {$y - $port_y}]
        if {abs($dx) + abs($dy) > $port_buffer_reach * $dbu} {
          set reach [expr {$port_buffer_reach * $dbu * (0.5 + 0.5 * ($reached % 8) / 7.0)}]
          incr reached
          set side_x [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
          if {$side_x} {
            set step_x [expr {min($reach, abs($dx))}]
            set step_y [expr {min(max(0, $reach - $step_x), abs($dy))}]
          } else {
            set step_y [expr {min($reach, abs($dy))}]
            set step_x [expr {min(max(0, $reach - $step_y), abs($dx))}]
          }
          set x [expr {$port_x + ($dx < 0 ? -$step_x : $step_x)}]
          set y [expr {$port_y + ($dy < 0 ? -$step_y : $step_y)}]
        }
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      incr moved
    }
  }
  puts "port buffers toward their logic: $moved, [expr {[info exists port_buffer_reach] ? $reached : 0}] of them held within [expr {[info exists port_buffer_reach] ? $port_buffer_reach : {-}}] um of the port"
}

# electrical and timing repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
source flow/report.tcl
write_db $build/place.odb

# checks
source flow/checks.tcl

# Every placed instance reaches both supplies.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/power_grid_$net.rpt
}

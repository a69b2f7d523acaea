# Buffers at the outputs of hardened blocks, sourced by the clock tree and
# routed ECO stages
#
# The top's placement repair buffered each engine's res_valid next to the
# result merge, so the engine's own output drove 46 to 155 um of wire
# (23 fF, 119 ps of slew at SS) and the first buffer took 110 ps
# (runs/top-third-eco.rst). Every output of a hardened block whose nearest
# load lies farther than reach (um) and whose setup slack is within slack
# (ps) gets a buffer of master just outside the block's edge, which takes
# over all of the net's loads. Returns the number of buffers.
proc buffer_block_outputs {reach slack master_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set loads {}
      set nearest inf
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lassign [$load getAvgXY] found load_x load_y
          set nearest [expr {min($nearest, abs($load_x - $x) + abs($load_y - $y))}]
          lappend loads $load
        }
      }
      if {![llength $loads] || [llength [$net getBTerms]] || $nearest <= $reach * $dbu} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slack_max] > $slack} {
        continue
      }
      set step [expr {2 * $dbu}]
      if {$x >= [$box xMax] - $step} {
        set x [expr {[$box xMax] + $step}]
      } elseif {$x <= [$box xMin] + $step} {
        set x [expr {[$box xMin] - $step - [$master getWidth]}]
      } elseif {$y >= [$box yMax] - $step} {
        set y [expr {[$box yMax] + $step}]
      } else {
        set y [expr {[$box yMin] - $step - [$master getHeight]}]
      }
      incr count
      set buffer [odb::dbInst_create $block $master ${prefix}_output_buffer_$count]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${prefix}_output_net_$count]
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
    }
  }
  return $count
}

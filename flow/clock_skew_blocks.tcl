# Own clock latency of each hardened block as flat timing reads it, for the
# top's clock skew ECO (flow/clock_skew.tcl)
# Run as: MODE=func CORNER=SS NETLISTS=DIR OUT=DIR sta -no_splash -exit flow/clock_skew_blocks.tcl
#
# The block's Liberty view gives its clock tree paths from an ideal edge at
# its clock port. Driven by the top's tree, the engines' registers read
# about 15 ps later than the top's pin arrival plus the view's path on the
# clean rebuild (runs/clock-skew-eco.rst), which is as large as the steps the
# ECO works in. So the flat session of both levels (scripts/flat_load.tcl)
# gives, for each block, its registers' earliest early and latest late
# arrival less the early and late arrival at the output of the top's buffer
# that drives its clock pin, at SS (the block's pin is a hierarchical pin
# here, which carries no arrival).

source scripts/flat_load.tcl
if {!$clock_tree_built} {
  error "clock_skew_blocks: no clock tree in the netlists"
}
set_propagated_clock [all_clocks]
set result [open $out/skew_blocks.txt w]
foreach engine $engines {
  set net [get_nets -of_objects [get_pins $engine/clk]]
  set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pin] != 1} {
    error "clock_skew_blocks: no single driver of $engine/clk"
  }
  set pin_early [get_property $pin arrival_min_rise]
  set pin_late [get_property $pin arrival_max_rise]
  if {$pin_early eq "" || $pin_late eq "" || $pin_late > 1e9 || $pin_early > 1e9} {
    error "clock_skew_blocks: no arrival at [get_full_name $pin]"
  }
  set early 1e30
  set late -1e30
  set count 0
  foreach sink [all_registers -clock_pins] {
    set name [get_full_name $sink]
    if {![string match $engine/* $name]} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $sink] ref_name]]} {
      continue
    }
    set early [expr {min($early, [get_property $sink arrival_min_rise])}]
    set late [expr {max($late, [get_property $sink arrival_max_rise])}]
    incr count
  }
  if {!$count} {
    error "clock_skew_blocks: no clock sinks in $engine"
  }
  puts $result [format "%s %.2f %.2f" $engine [expr {$early - $pin_early}] [expr {$late - $pin_late}]]
  puts [format "clock_skew_blocks: %s %d sinks, driver [get_full_name $pin] %.1f early %.1f late, sinks %.1f early to %.1f late, own tree %.1f to %.1f ps" \
    $engine $count $pin_early $pin_late $early $late [expr {$early - $pin_early}] [expr {$late - $pin_late}]]
}
close $result

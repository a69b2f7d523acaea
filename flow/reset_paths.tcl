# Reset paths from rst_n to the ready outputs and res_valid
#
# rst_n reaches these outputs only through the clear pins of the reset
# synchronizer, and OpenSTA times a clear-to-output arc only with
# sta_preset_clear_arcs_enabled set. Without it the port's set_max_delay ends
# at the clear pins, and the outputs show no path at all, which counts as a
# failure here.

set reset_outputs {fill_ready cmd_ready src_ready res_valid}

# Prints one line per output through the command given and returns the failures. Times
# are in ps. The delay counts from the rst_n pin, without its input delay.
proc check_reset_paths {print} {
  set failures {}
  foreach output $::reset_outputs {
    set path_ends [find_timing_paths -from [get_ports rst_n] -to [get_ports $output] -path_delay max]
    if {![llength $path_ends]} {
      {*}$print [format "  rst_n -> %-10s no path" $output]
      lappend failures "no timed path from rst_n to $output"
      continue
    }
    set path_end [lindex $path_ends 0]
    set points [get_property $path_end points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack [get_property $path_end slack]
    {*}$print [format "  rst_n -> %-10s delay %6.1f ps, arrival %7.1f ps, required %7.1f ps, slack %7.1f ps" \
      $output [expr {$arrival - $start}] $arrival [expr {$arrival + $slack}] $slack]
    if {$slack < 0} {
      lappend failures "rst_n to $output misses its bound by [format %.1f [expr {-$slack}]] ps"
    }
  }
  return $failures
}

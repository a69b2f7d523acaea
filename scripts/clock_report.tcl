# Clock insertion and skew from the clk port to every flop and SRAM clock pin
# of both levels, one corner a session
# Run as: MODE=func CORNER=SS NETLISTS=build/scripts/netlist OUT=build/scripts/clock_report sta -no_splash -exit scripts/clock_report.tcl

source scripts/flat_load.tcl
set_propagated_clock [all_clocks]

# limits of the specification and the plan's band at SS
set insertion_limit 600.0
set skew_limit 100.0
set band {390.0 430.0}

# sinks
# Clock gates are part of the tree, not sinks. Late arrivals carry the 5% OCV
# derate and early ones its opposite, so skew is the latest late arrival less
# the earliest early one. The band is held on the mean of the two.
set groups {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_engine[0-9])/} $name -> engine] ? $engine : "top"}]
  set kind [expr {[string match fake* $cell] ? "SRAM" : "flop"}]
  dict lappend groups "$level $kind" [list $name \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

set report [open $out/$corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "clock insertion and skew, mode $mode, corner $corner"
say "  parasitics: top [dict get $sources dru_top], engines [dict get $sources dru_engine]"
say "  clocks: $clocks"
say [format "  %-15s %6s %9s %9s %9s" group sinks "early ps" "late ps" "mean ps"]
set earliest 1e30
set latest -1e30
set outside {}
set total 0
foreach key [lsort [dict keys $groups]] {
  set early 1e30
  set late -1e30
  set low 1e30
  set high -1e30
  foreach sink [dict get $groups $key] {
    lassign $sink name minimum maximum
    set mean [expr {($minimum + $maximum) / 2}]
    set early [expr {min($early, $minimum)}]
    set late [expr {max($late, $maximum)}]
    set low [expr {min($low, $mean)}]
    set high [expr {max($high, $mean)}]
    if {$corner eq "SS" && ($mean < [lindex $band 0] || $mean > [lindex $band 1])} {
      lappend outside "$name [format %.1f $mean]"
    }
  }
  incr total [llength [dict get $groups $key]]
  say [format "  %-15s %6d %9.1f %9.1f %4.1f-%4.1f" $key [llength [dict get $groups $key]] $early $late $low $high]
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}
if {!$total} {
  error "no clock sinks found"
}
set skew [expr {$latest - $earliest}]
say [format "  all %d sinks: insertion %.1f to %.1f ps, skew %.1f ps (limits %.0f and %.0f)" \
  $total $earliest $latest $skew $insertion_limit $skew_limit]

if {!$clock_tree_built} {
  lappend failures "no clock tree in the netlists"
}
if {$latest > $insertion_limit} {
  lappend failures "insertion [format %.1f $latest] ps"
}
if {$skew > $skew_limit} {
  lappend failures "skew [format %.1f $skew] ps"
}
if {[llength $outside]} {
  say "  [llength $outside] sinks outside [lindex $band 0] to [lindex $band 1] ps, first [lindex $outside 0]"
  lappend failures "[llength $outside] sinks outside the band"
}

if {[llength $failures]} {
  say "FAIL clock report $corner: [join $failures {, }]"
  close $report
  exit 1
}
say "PASS clock report $corner"
close $report

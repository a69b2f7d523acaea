# Flat timing of dru_top with its four engines, one mode and corner a session
# Run as: MODE=func CORNER=SS NETLISTS=build/scripts/netlist OUT=build/scripts/flat_timing sta -no_splash -exit scripts/flat_timing.tcl

source scripts/flat_load.tcl

# summary
set report [open $out/${mode}_$corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
say "flat timing, mode $mode, corner $corner"
say "  parasitics: top [dict get $sources dru_top], engines [dict get $sources dru_engine]"
say "  clocks: $clocks"
say [format "  setup worst %8.1f ps, total %10.1f ps" [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}]]
say [format "  hold  worst %8.1f ps, total %10.1f ps" [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]

# OpenSTA passes no edge through a clock gate whose test enable is held at 1,
# so in shift mode the registers behind gates go untimed here.
sta::redirect_string_begin
check_setup -no_clock
set text [sta::redirect_string_end]
set unclocked [expr {[regexp {There (?:is|are) (\d+) unclocked} $text -> count] ? $count : 0}]
say "  register clock pins without a clock: $unclocked"
foreach {side slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    lappend failures "$side slack [format %.1f [expr {$slack * 1e12}]] ps"
  }
}

# reset paths
say "  rst_n to the ready outputs and res_valid"
source flow/reset_paths.tcl
set failures [concat $failures [check_reset_paths say]]

# engine boundary
# Paths through the engines' ports, each direction of each engine apart.
say "  worst paths across the engine boundary (slack ps, start -> end)"
set crossing 0
foreach engine $engines {
  foreach direction {input output} {
    set pins [get_pins -of_objects [get_cells $engine] -filter "direction == $direction"]
    foreach {side delay} {setup max hold min} {
      set path_ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {![llength $path_ends]} {
        say [format "    %-9s %-6s %-5s none" $engine $direction $side]
        continue
      }
      incr crossing
      set path_end [lindex $path_ends 0]
      say [format "    %-9s %-6s %-5s %8.1f  %s -> %s" $engine $direction $side \
        [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}
if {!$crossing} {
  lappend failures "no timed path crosses an engine boundary"
}

# full reports of the worst crossing paths
puts $report ""
foreach {side delay} {setup max hold min} {
  sta::redirect_string_begin
  report_checks -through [get_pins -of_objects [get_cells $engines]] -path_delay $delay \
    -group_path_count 3 -fields {slew cap fanout} -digits 1
  puts $report [sta::redirect_string_end]
}

if {[llength $failures]} {
  say "FAIL flat timing $mode $corner: [join $failures {, }]"
  close $report
  exit 1
}
say "PASS flat timing $mode $corner"
close $report

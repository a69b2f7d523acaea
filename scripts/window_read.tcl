# Worst setup slack of each registered stage of every window read, on the top
# with its engine views
# Run as: NETLISTS=build/scripts/netlist STAGES=build/scripts/window_read/stages.tcl OUT=build/scripts/window_read sta -no_splash -exit scripts/window_read.tcl

set netlists $::env(NETLISTS)
set out $::env(OUT)
source $::env(STAGES)
set bound 6

# views at SS, the engine by its own Liberty view as the top sees it
source flow/kit.tcl
source flow/settings/dru_top.tcl
suppress_msg 1212
# RVT comes from the clock skew ECO (flow/flavours.tcl).
foreach lib [concat [kit_libs SS {L R SL}] $macro_libs [lsearch -all -inline $block_libs *_SS.lib]] {
  read_liberty $lib
}
read_verilog $netlists/dru_top.v
link_design dru_top

set label [open $netlists/dru_top.parasitics]
set parasitics [string trim [read $label]]
close $label
read_spef $netlists/dru_top.spef
set clock_sinks [llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]]
set clock_tree_built [expr {$clock_sinks <= 64}]
read_sdc constraints/dru_top.func.sdc
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

proc instances {names} {
  return [lmap name $names {sta::find_instance $name}]
}
proc pins {names} {
  return [lmap name $names {sta::find_pin $name}]
}

# A stage starts at registers, or at the engine's request pins, which the
# timer reaches only as a path's through point.
proc stage_slack {launch capture} {
  if {[string match u_engine*/* [lindex $launch 0]]} {
    set path_ends [find_timing_paths -through [pins $launch] -to [pins $capture] -path_delay max -group_path_count 1]
  } else {
    set path_ends [find_timing_paths -from [instances $launch] -to [pins $capture] -path_delay max -group_path_count 1]
  }
  if {![llength $path_ends]} {
    return ""
  }
  return [get_property [lindex $path_ends 0] slack]
}

set report [open $out/report.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "window read, engine request register to engine input register, at SS"
say "  parasitics: $parasitics, clocks [expr {$clock_tree_built ? "propagated" : "ideal, no tree"}]"
say "  worst setup slack (ps) of the paths into each edge"
say [format "  %6s %4s %6s  %s" engine bank stages [join [lmap edge {1 2 3 4 5 6} {format %7s "edge $edge"}] " "]]
set failures {}
set worst 1e30
foreach read $window_reads {
  lassign $read engine bank count stages
  set slacks {}
  foreach stage $stages {
    lassign $stage edge launch capture
    set slack [stage_slack $launch $capture]
    if {$slack eq ""} {
      lappend failures "engine $engine bank $bank edge $edge has no timed path"
      lappend slacks [format %7s none]
      continue
    }
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      lappend failures "engine $engine bank $bank edge $edge slack [format %.1f $slack] ps"
    }
    lappend slacks [format %7.1f $slack]
  }
  if {$count > $bound} {
    lappend failures "engine $engine bank $bank takes $count stages"
  }
  say [format "  %6d %4d %6d  %s" $engine $bank $count [join $slacks " "]]
}
if {[llength $window_reads] != 48} {
  lappend failures "[llength $window_reads] of 48 reads traced"
}
say [format "  worst stage slack %.1f ps" $worst]

if {[llength $failures]} {
  say "FAIL window read: [llength $failures] problems, first: [lindex $failures 0]"
  close $report
  exit 1
}
say "PASS window read: 48 reads within $bound stages, every stage slack at least 0"
close $report

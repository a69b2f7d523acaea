# Late arrival (max rise, SS, 5% late derate) of every register and macro clock
# pin of a level, with the names of the clock drivers above it, on a routed
# database with its extraction (SPEF) or on the clock tree database with the
# tree stage's placement estimate (no SPEF). runs/reports/clock_sink_compare.py
# compares two such files by branch.
# Usage: env LEVEL=dru_engine THREADS=1 DATABASE=FILE [SPEF=FILE] OUT=FILE openroad -no_init -exit runs/reports/clock_sink_arrivals.tcl
source flow/load.tcl
source flow/settings/$level.route.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} { return $candidate }
  }
  return ""
}

set out [open $::env(OUT) w]
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set chain {}
  set current $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $current]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    lappend chain [get_full_name $inst]
    set current [get_pins -quiet -of_objects $inst -filter "direction==input&&name==CLK"]
    if {$current eq ""} {
      set current [lindex [get_pins -of_objects $inst -filter "direction==input"] 0]
    }
  }
  puts $out [list [get_full_name $pin] $arrival $chain]
}
close $out
puts "clock_sink_arrivals: [llength [all_registers -clock_pins]] clock pins written to $::env(OUT)"

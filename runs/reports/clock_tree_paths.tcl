# Clock path of every register and macro clock pin of a level (LEVEL): the chain of
# drivers from the pin back to clk, with the arrival at each driver's input and
# output (max rise, SS, the constraints' 5% late derate). Its output feeds
# runs/reports/clock_tree_paths.py, which writes runs/reports/clock_tree_fifth_eco2.txt.
# Usage: env LEVEL=dru_top (or dru_engine) CORNER=SS THREADS=1 SPEF=PATH OUT=FILE openroad -no_init -exit runs/reports/clock_tree_paths.tcl
source flow/load.tcl
read_db build/$level/final.odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
proc drv {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach p [get_pins -quiet -of_objects $net] {
    if {[get_property $p direction] eq "output"} { return $p }
  }
  return "port"
}
set out [open $::env(OUT) w]
foreach pin [all_registers -clock_pins] {
  set arr [get_property $pin arrival_max_rise]
  if {$arr eq "" || $arr eq "INF"} continue
  set chain {}
  set p $pin
  for {set k 0} {$k < 40} {incr k} {
    set d [drv $p]
    if {$d eq "" || $d eq "port"} break
    set inst [get_cells -of_objects $d]
    set ref [get_property $inst ref_name]
    set a_out [get_property $d arrival_max_rise]
    # input pin of the driver
    # the clock input: CLK of a clock gate, else the first input (A of a buffer or inverter)
    set inp [get_pins -quiet -of_objects $inst -filter "direction==input&&name==CLK"]
    if {$inp eq ""} {
      foreach ip [get_pins -of_objects $inst -filter "direction==input"] { set inp $ip; break }
    }
    set a_in [get_property $inp arrival_max_rise]
    set loc [sta::sta_to_db_inst $inst]
    lassign [$loc getLocation] x y
    lappend chain [list [get_full_name $inst] $ref $a_in $a_out [expr {$x/1000.0}] [expr {$y/1000.0}]]
    set p $inp
  }
  set ci [get_cells -of_objects $pin]
  set loc [sta::sta_to_db_inst $ci]
  lassign [$loc getLocation] x y
  puts $out [list [get_full_name $pin] [get_property $ci ref_name] $arr [expr {$x/1000.0}] [expr {$y/1000.0}] $chain]
}
close $out

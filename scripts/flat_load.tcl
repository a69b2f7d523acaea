# Flat session of dru_top and its four engines at one corner, shared by the
# flat timing and clock reports

set mode $::env(MODE)
set corner $::env(CORNER)
set netlists $::env(NETLISTS)
set out $::env(OUT)
file mkdir $out
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
set failures {}

# libraries
source flow/kit.tcl
# The kit's own suppression file uses OpenROAD's command name.
suppress_msg 1212
# RVT comes from the clock skew ECO (flow/flavours.tcl).
foreach lib [concat [kit_libs $corner {L R SL}] $macro_libs] {
  read_liberty $lib
}

# netlists
# The engine netlist defines dru_engine, so the top links it four times.
read_verilog $netlists/dru_engine.v
read_verilog $netlists/dru_top.v
link_design dru_top

# parasitics
# Each level's SPEF is extracted from its routed database, or else it is the
# placement estimate. The label file beside each SPEF says which.
set sources {}
foreach level {dru_top dru_engine} {
  set label [open $netlists/$level.parasitics]
  dict set sources $level [string trim [read $label]]
  close $label
}
read_spef $netlists/dru_top.spef
foreach engine $engines {
  read_spef -path $engine $netlists/dru_engine.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the annotation report:\n$annotation"
}
# The tree builder's dummy loads (clkload*) drive nets with no load and no
# wire, so they have no parasitics to carry. Every other unannotated driver,
# and any name that cannot be found again, counts as missing.
set loadless 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    if {[string match "Found * partially*" $name]} {
      break
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]]} {
      incr loadless
    }
  }
}
set missing [expr {$unannotated - $loadless + $partial}]
puts "parasitics: $unannotated unannotated drivers, $loadless of them on nets with no load, $partial partial"
if {$missing} {
  lappend failures "$missing drivers without full parasitics"
}

# clocks
# Before the clock tree is built the clock port drives every sink through one
# net. Timing then keeps the clock ideal, and the clock report reads that net.
set clock_sinks [llength [get_pins -quiet -of_objects [get_nets clk] -filter "direction == input"]]
set clock_tree_built [expr {$clock_sinks <= 64}]
read_sdc constraints/dru_top.$mode.sdc
# The reset synchronizer's clear-to-output arcs, so that rst_n is timed to the
# ready outputs and res_valid (flow/reset_paths.tcl)
set ::sta_preset_clear_arcs_enabled 1
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# A case from tests/cases may add a fault on top of the constraints.
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set clocks [expr {$clock_tree_built ? "propagated through the tree" : "no tree, the clk net drives $clock_sinks pins"}]

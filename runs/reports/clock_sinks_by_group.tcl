# Clock pin arrivals at the top by group (generator of runs/reports/clock_sinks_fifth_eco2.txt).
# Usage: env LEVEL=dru_top CORNER=SS THREADS=2 SPEF=PATH openroad -no_init -exit runs/reports/clock_sinks_by_group.tcl
source flow/load.tcl
read_db build/dru_top/final.odb
set ::clock_tree_built 1
read_constraints constraints/dru_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set cats [dict create]
foreach pin [all_registers -clock_pins] {
  set arr [get_property $pin arrival_max_rise]
  if {$arr eq "" || $arr eq "INF"} continue
  set name [get_full_name $pin]
  set inst [get_cells -of_objects $pin]
  set ref [get_property $inst ref_name]
  if {[string match fakeram* $ref]} { set c sram } elseif {[string match dru_engine* $ref]} { set c engine } else {
    regexp {^([^.\[$]+)} $name -> c
  }
  dict lappend cats $c $arr
}
dict for {c list} $cats {
  set l [lsort -real $list]
  set n [llength $l]
  puts [format "%-28s n %5d min %.1f p10 %.1f med %.1f p90 %.1f max %.1f" $c $n [lindex $l 0] [lindex $l [expr {$n/10}]] [lindex $l [expr {$n/2}]] [lindex $l [expr {$n*9/10}]] [lindex $l end]]
}

# Views of the routed level for the level above: abstract LEF, and the
# Liberty view of the corner in CORNER

source flow/load.tcl
read_db $build/final.odb
file mkdir $build/views

# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the mode's SDC without its drivers.
set source [open constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set views_sdc [open $build/views/$level.views.sdc w]
puts $views_sdc [join $lines \n]
close $views_sdc
set ::clock_tree_built 1
read_constraints $build/views/$level.views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}

# Reset paths of the routed top, one mode and corner a session
# Run as: LEVEL=dru_top MODE=func CORNER=SS openroad -no_init -exit flow/reset_report.tcl

source flow/load.tcl
source flow/flavours.tcl
read_clock_eco_libs
set mode $::env(MODE)
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

source flow/reset_paths.tcl
set report [open $build/reset_paths_${mode}_$corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "reset paths, mode $mode, corner $corner"
set failures [check_reset_paths say]
if {[llength $failures]} {
  say "FAIL reset paths $mode $corner: [join $failures {, }]"
  close $report
  exit 1
}
say "PASS reset paths $mode $corner"
close $report

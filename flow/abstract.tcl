# Views of a level for the level above: abstract LEF, and the Liberty view of
# the corner in CORNER

source flow/load.tcl
source flow/flavours.tcl
read_clock_eco_libs

# The views come from the routed level with its extracted parasitics. Before
# that exists, ABSTRACT_SOURCE names an earlier stage (cts or place), whose
# database is read with the placement's wire estimate.
set source_stage [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "final"}]
read_db $build/$source_stage.odb
set block [ord::get_db_block]
file mkdir $build/views

# write_timing_model counts a port's driving cell into every arc, so the
# views are written from the mode's SDC without its drivers.
set source [open constraints/$level.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set views_sdc [open $build/views/$level.views.sdc w]
puts $views_sdc [join $lines \n]
close $views_sdc
if {$source_stage eq "final"} {
  set ::clock_tree_built 1
  read_constraints $build/views/$level.views.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
} else {
  source flow/settings/$level.route.tcl
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer

  # A placed level has no tree yet, so its clock stays ideal and the view
  # carries no insertion delay.
  if {$source_stage ne "place"} {
    set ::clock_tree_built 1
  }
  read_constraints $build/views/$level.views.sdc
  if {$source_stage ne "place"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef

  # Before routing, the occupied area is only the cells'. The routed engine
  # also has wires between that and its edge (its obstructions reach 0.32 um
  # from the left edge where the placed one's stopped at 1.08), and the top
  # routed there on the provisional view: signoff's lvs found three shorts
  # into the engines (runs/first-full-pass.rst). A provisional view therefore
  # obstructs the whole outline on every layer it obstructs at all.
  if {$source_stage ne "final"} {
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    set outline [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] \
      [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    set file [open $build/views/$level.lef]
    set text [read $file]
    close $file
    set obs_start [string first "\n  OBS\n" $text]
    set obs_end [string first "\n  END\n" $text $obs_start]
    if {$obs_start < 0 || $obs_end < 0} {
      error "no obstructions found in $build/views/$level.lef"
    }
    set obs [string range $text $obs_start $obs_end]
    set widened [regsub -all {RECT[^;]*;} $obs $outline]
    set file [open $build/views/$level.lef w]
    puts -nonewline $file [string replace $text $obs_start $obs_end $widened]
    close $file
  }
}

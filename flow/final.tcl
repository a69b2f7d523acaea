# Routed level: database, DEF, netlist and parasitics

set corners {SS FF}
source flow/load.tcl
source flow/flavours.tcl
read_clock_eco_libs
read_db $build/$::env(ROUTED).odb
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# names
# Verilog keeps nets and cells in one name space, and a reader stops where
# a net has the name of a cell. insert_buffer numbers the buffer and its net
# alike, so the top's clock delay buffers met their own nets (signoff's
# netlist read, runs/first-full-pass.rst). Such nets are renamed.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# supply straps over a layer's maximum width (flow/grid_width.tcl), on
# levels whose flow/settings/LEVEL.final.tcl names them in grid_max_width
# as layer, maximum and gap in um
if {[file exists flow/settings/$level.final.tcl]} {
  source flow/settings/$level.final.tcl
}
if {[info exists grid_max_width]} {
  source flow/grid_width.tcl
  foreach {layer max gap} $grid_max_width {
    split_wide_straps $layer $max $gap
  }
}

# outputs
# They are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach view $corners {
  read_spef -corner $view $build/final.spef
}

# reports
set stage final
source flow/timing_report.tcl
save_image -width 500 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png

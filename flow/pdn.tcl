# Power grid

source flow/load.tcl
read_db $build/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grids
source flow/$level.grid.tcl

pdngen
write_db $build/pdn.odb

# Every macro and tap reaches both supplies.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/power_grid_$net.rpt
}

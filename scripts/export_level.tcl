# Netlist and parasitics of one level for the project's own checks
# Run as: LEVEL=dru_top DATABASE=build/dru_top/place.odb OUT=build/scripts/dru_top openroad -exit scripts/export_level.tcl

source flow/load.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(OUT)
file mkdir [file dirname $out]

# netlist
# Taps and other cells without a Liberty view carry no logic and are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}
      && [get_lib_cells -quiet */[$master getName]] eq ""} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $out.v

# parasitics
# A routed database is extracted with the kit's rules. A placed one only has
# the placement estimate, and a label file beside the SPEF says which.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out.spef
  set source extracted
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $out.spef
  set source placement_estimate
}
set label [open $out.parasitics w]
puts $label $source
close $label
puts "$level: [file tail $::env(DATABASE)] -> $out.v, $out.spef ($source)"

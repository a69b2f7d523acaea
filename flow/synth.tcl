# Synthesis of one level, run as: yosys -c flow/synth.tcl

yosys -import
source flow/kit.tcl
source flow/settings/$::env(LEVEL).tcl
set out $::env(OUT_DIR)
file mkdir $out

# cell and macro views
set libs [kit_libs SS $flavours]
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib $lib
}

# sources
# A hardened level below this one is read as its ports alone.
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] in $blackboxes} {
    read_verilog -lib $file
  } else {
    read_verilog -defer $file
  }
}
read_verilog -defer flow/dru_clock_gate.v
hierarchy -check -top $top

# generic synthesis
# Carries take the Kogge-Stone map and products Booth encoding, for speed,
# and the kit's full-adder map is left out.
synth -top $top -flatten -booth -extra-map +/choices/kogge-stone.v -noabc
opt_clean -purge

# Registers take the names of the signals they drive, which later stages and
# the reports use.
yosys rename -wire

# flops
set dont_use_args {}
foreach cell $synth_dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $libs *SEQ_LVT*] {*}$dont_use_args
opt

# logic
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# reports
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_args
proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "no count for $selection"
  }
  return $number
}
set text [tee -q -s result.string stat {*}$liberty_args]
regexp {Chip area for module '\\?[^']*': ([0-9.]+)} $text -> cell_area
select -module $top
set cells [count t:*]
set macros [count t:fake*]
set flops [count {t:DFF* t:SDF*}]
set report [open $out/synth_cells.txt w]
puts $report "cells $cells"
puts $report "macros $macros"
puts $report "flops $flops"
puts $report "cell_area_um2 $cell_area"
foreach flavour {L R SL} {
  set number [count t:*_ASAP7_75t_$flavour]
  puts $report [format "flavour_%s %d %.1f%%" $flavour $number [expr {100.0 * $number / max($cells - $macros, 1)}]]
}
close $report
select -clear

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

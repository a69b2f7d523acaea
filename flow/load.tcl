# Session setup shared by the OpenROAD stages

source flow/kit.tcl
set level $::env(LEVEL)
source flow/settings/$level.tcl
set build build/$level
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# timing views
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_libs $corner $flavours] $macro_libs [lsearch -all -inline $block_libs *_$corner.lib]] {
  read_liberty $lib
}

# Reads the mode's SDC and stops on any name in it that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "$file names objects that do not exist:\n[join $unmatched \n]"
  }
}

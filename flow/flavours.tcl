# Liberty of the kit flavours that the clock skew ECO adds to a level

# The ECO (flow/clock_skew.tcl) slows clock drivers by swapping them to a
# slower twin of the same footprint, and RVT is the step beyond LVT. Every
# stage from that ECO on reads these libraries beside the level's own, ahead
# of its database, so that the swapped cells link to their views.
set clock_eco_flavours {R}

proc read_clock_eco_libs {} {
  global flavours corners clock_eco_flavours
  foreach view $corners {
    set corner_args [expr {[llength $corners] > 1 ? [list -corner $view] : {}}]
    foreach flavour $clock_eco_flavours {
      if {$flavour in $flavours} {
        continue
      }
      foreach lib [kit_libs $view $flavour] {
        read_liberty {*}$corner_args $lib
      }
    }
  }
}

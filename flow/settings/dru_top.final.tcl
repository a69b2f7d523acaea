# dru_top, final stage

# The top grid's M9 straps are 4.4 um wide (flow/dru_top.grid.tcl), and the
# kit's deck allows M9 at most 2.0 um (rule M9.W.5: 46 markers, one on each
# M9 strap, in the fourth pass's drc run, runs/top-fourth-eco.rst). The
# final stage splits each into two 2.0 um straps 0.4 um apart over the same
# span, with a via array of 17 columns under each (39 before) and a pin on
# each (flow/grid_width.tcl). M9 carries no signal.
set grid_max_width {M9 2.0 0.4}

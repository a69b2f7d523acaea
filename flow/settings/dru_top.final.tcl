# dru_top, final stage

# The top grid's M9 straps are 4.4 um wide (flow/dru_top.grid.tcl), and the
# kit's deck allows M9 at most 2.0 um (rule M9.W.5: 46 markers, one on each
# M9 strap, in the fourth pass's drc run, runs/top-fourth-eco.rst). The
# final stage splits each into three 1.2 um straps 0.4 um apart over the
# same span, with a via array of 10 columns under each (39 before) and a pin
# on each (flow/grid_width.tcl). M9 carries no signal. Two 2.0 um parts
# would leave the 0.4 um gap on the strap's centre line, where the supply
# feed points of the IR analysis lie (signoff's ir: "lies on no wire").
set grid_max_width {M9 2.0 0.4}

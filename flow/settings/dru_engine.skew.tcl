# The engine's clock skew ECO (make engine-skew, flow/clock_skew.tcl) on the
# second ECO round's routed database. (A third round with delay buffers ahead
# of the early branches and a fourth that routed its marked nets again left
# 84.8 ps and +0.2 ps of hold at FF after this stage, against 74.8 ps and
# +8.0 ps without them, and is not in the flow: runs/clock-skew-eco.rst.)
#
# The routed engine's tree reads 337.3 to 387.3 ps at SS on its extracted
# wires (late arrivals, the engine alone with its clock port's driving cell;
# runs/clock-skew-eco.rst): the free register tree 337.3 to 374.0 ps, the
# patch rows' gated branches up to 387.3 ps. With the clock report's 5% OCV
# on each side one engine's registers alone read about 110 ps from early to
# late at the top, over the 100 ps limit across both levels (review row S7).
# The early sinks of the routed engine (the SATD lanes' pair registers, the
# history and the source entries behind their gates) have every driver at L
# after the SL to L swaps, 49 ps under the latest late arrival (the patch
# rows, whose gated root nets the router takes round the M5 straps, 130 um of
# wire for a net of four loads within 40 um). RVT is the next step for them
# (runs/skew-rvt.rst).
set clock_skew_flavours {SL L R}
# passes of swaps; each raises a sink by about one step at most
set clock_skew_passes 12
# a swap's step in ps at SS, as the room a sink needs for it (4 to 6 ps on
# the leaf buffers)
set clock_skew_step 6
# L to R, 6 to 10 ps on the engine's drivers
set clock_skew_steps {R 8}
# how far past the latest late arrival before the ECO a sink may go, ps
set clock_skew_tolerance 0.5
# Setup at SS and hold at FF and SS stay above these (ps) on every path whose
# clock the ECO delayed. Flat timing reads hold inside the engine 4 to 6 ps
# worse than the engine alone ('signoff help closing'), so hold keeps 8 ps.
set clock_skew_setup_margin 5
set clock_skew_hold_margin 8
# clock pin slew at SS, ps (sign-off holds 60 ps at TT)
set clock_skew_pin_slew 55

# The engine's clock skew ECO (make engine-skew, flow/clock_skew.tcl) on the
# second ECO round's routed database. (A third round with delay buffers ahead
# of the early branches and a fourth that routed its marked nets again left
# 84.8 ps and +0.2 ps of hold at FF after this stage, against 74.8 ps and
# +8.0 ps without them, and is not in the flow: runs/clock-skew-eco.rst.)
#
# Before the stage the routed engine reads 281.7 ps early to 400.4 ps late
# at SS (the engine alone with its clock port's driving cell). The latest
# sinks are patch rows, whose gated root nets the router takes round the M5
# straps (131.6 um of wire for four loads within 40 um on row 12 of window
# 1). The earliest, the SATD lanes' pair registers, the history and the
# source entries behind their gates, have every driver at L after the SL to
# L swaps and still lie 49 ps under the latest, so RVT is the next step for
# them (runs/skew-rvt.rst).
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

# The top's clock skew ECO (make top-skew, flow/clock_skew.tcl) on the second
# ECO round's routed database (runs/clock-skew-eco.rst).
#
# The engines' own trees come from flat timing of both levels on the routed
# engine (flow/clock_skew_blocks.tcl), so that each engine counts with its
# registers' earliest early and latest late arrival behind its clock pin.
set clock_skew_flat_blocks 1
# RVT is the step beyond L, as in the engine (flow/settings/dru_engine.skew.tcl).
set clock_skew_flavours {SL L R}
set clock_skew_passes 12
set clock_skew_step 6
set clock_skew_steps {R 8}
set clock_skew_tolerance 0.5
# Setup at SS stays above 5 ps and hold at FF and SS above 1 ps on every path
# whose clock the ECO delayed; the routed top read +1.0 ps of hold at FF in
# sign-off before this stage (runs/clean-rebuild.rst).
set clock_skew_setup_margin 5
set clock_skew_hold_margin 1
# clock pin slew at SS, ps: sign-off holds 60 ps at TT, and the worst pin read
# 57.3 ps at SS and 53.2 ps at TT on the clean rebuild
set clock_skew_pin_slew 58

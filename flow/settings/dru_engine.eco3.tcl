# The engine's third ECO round (make engine-eco3), on the second round's
# database and a fresh extraction of it: delay buffers ahead of the early
# clock branches, hold repaired, nothing else changed (runs/clock-skew-eco.rst).
#
# The clock skew stage alone took the engine from 94.8 to 74.8 ps between
# its earliest early and latest late arrival at SS: its earliest registers
# then had every driver that they share with no later register at L, 25 to
# 30 ps of room left under the latest. A BUFx4 ahead of a clock buffer adds
# about 28 to 32 ps at SS on the clean rebuild's extraction (the clock stage's
# balance buffers ahead of clock gates), so branches with more than 35 ps of
# room get one, counted as 28 ps for the branches below it.
set eco_rounds 0
unset -nocomplain eco_slew_swap_ps
set eco_buffer_repair 1
set eco_repair 1
set eco_setup_margin 0
set eco_slew_margin 0
set eco_hold_margin 8
set eco_clock_delay_room 35
set eco_clock_delay_step 28
set eco_clock_delay_buffer BUFx4_ASAP7_75t_SL

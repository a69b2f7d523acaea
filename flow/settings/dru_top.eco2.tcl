# The top's second ECO round (make top-eco2), on the first round's database
# and a fresh extraction of it: clock pins over the slew limit get a clock
# buffer of their own, and nothing else changes. The fifth pass's sign-off
# read two register clock pins over 60 ps at TT (issue_descriptor[35] of the
# decoder's issue clock at 69.3 ps and the window loader's load_pair[0] at
# 61.8 ps): each the far end of a leaf wire that the router took round a
# detour, 38 um from a BUFx16f whose own output read 15 ps
# (runs/top-fifth-pass.rst). Both registers have over 50 ps of hold and
# setup slack at their pins, so a buffer's delay on their clock is free.

# no flavour swaps: the first round made them
set eco_rounds 0
unset -nocomplain eco_slew_swap_ps
# the clock pin buffers alone, with the new nets routed
set eco_buffer_repair 1
set eco_repair 0
unset -nocomplain eco_port_clock_late eco_block_output_reach eco_clock_late_buffers eco_port_slew_ps
set eco_clock_pin_slew 55
set eco_clock_pin_buffer BUFx8_ASAP7_75t_SL

# The top's second ECO round (make top-eco2), on the first round's database
# and a fresh extraction of it: clock pins over the slew limit get a clock
# buffer of their own, hold is repaired with hold buffers, and nothing else
# changes. The fifth pass's sign-off read two register clock pins over
# 60 ps at TT (issue_descriptor[35] of the decoder's issue clock at 69.3 ps
# and the window loader's load_pair[0] at 61.8 ps): each the far end of a
# leaf wire that the router took round a detour, 38 um from a BUFx16f whose
# own output read 15 ps (runs/top-fifth-pass.rst). Both registers have over
# 50 ps of hold and setup slack at their pins, so a buffer's delay on their
# clock is free.

# no flavour swaps: the first round made them
set eco_rounds 0
unset -nocomplain eco_slew_swap_ps
# the clock pin buffers and hold repair, with the new nets routed
set eco_buffer_repair 1
# Hold repair alone, with no setup or slew margin, so that the repair makes
# hold buffers only. The fifth pass's routed database met hold (+1.6 ps at
# FF in sign-off, the same figure as the flow's extraction), but the clean
# rebuild's (runs/clean-rebuild.rst) read -8.2 ps at FF after the first round
# on window_bank[11]'s SRAM address pin addr_in[1] and -2.5 and -0.5 ps on
# two crossbar scan hops. A margin of 5 ps took in seven more endpoints, one
# of them the port path src_data[119] at the west edge, and the round's route
# ended with 35 violations, most of them at the new cells and on their nets.
# The margin of 0.5 ps takes the three missing endpoints alone (the next are
# at +1.0 and +2.6 ps).
set eco_repair 1
set eco_setup_margin 0
set eco_slew_margin 0
set eco_hold_margin 0.5
unset -nocomplain eco_port_clock_late eco_block_output_reach eco_clock_late_buffers eco_port_slew_ps
# Clock pins over 60 ps at SS get a buffer. On the clean rebuild's first
# round the worst register clock pin (bank_read_data[1397]) read 57.3 ps at
# SS and 53.2 ps at TT on the same extraction, so 60 ps at SS is about
# 55.7 ps at TT, under sign-off's 60 ps there. The fifth pass's two pins
# read 69.3 and 61.8 ps at TT, so at SS they stand above this threshold too.
set eco_clock_pin_slew 60
set eco_clock_pin_buffer BUFx8_ASAP7_75t_SL

# The router's rip-up of net15055, the crossbar's scan enable branch, stopped
# the clean rebuild's route at DRT-1231 on u_crossbar.response_data[713]/SE
# in both tries of this round, and the route started again in the same
# session then stayed at 35 and at 13 violations (runs/clean-rebuild.rst).
# Routed from no wire in that retry the net met no such stop, so it is routed
# from no wire from the start.
set eco_reroute_pins [list {u_crossbar.response_data[713]$_DFF_P_/SE}]

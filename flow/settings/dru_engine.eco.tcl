# The engine's first ECO round (make engine-eco), on the routed database and
# its extraction

# Every signal and clock wire is taken off and the level is routed again on
# the round's global route. On the routed engine of this flow the round's
# hold repair (737 endpoints within the 12 ps margin at FF, 728 hold and 83
# slew buffers) left an incremental route at 2,462 violations through its
# last 60 passes, and with an 8 ps margin (219 hold buffers) at 1,637: shorts
# and end-of-line keep-outs between new and kept wires all over the die, which
# the router did not take up (runs/order-and-reset-path.rst). A full route of
# the engine takes about as long as those passes.
set eco_full_reroute 1

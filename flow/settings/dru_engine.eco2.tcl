# The engine's second ECO round (make engine-eco2), on the first round's
# database and its own extraction

# routed again in full, as in the first round (flow/settings/dru_engine.eco.tcl)
set eco_full_reroute 1

# The engine's fourth ECO round (make engine-eco4), on the third round's
# database: no edit, only the nets that the third round's route left marked
# (build/dru_engine/eco3_drc.rpt) are routed again from no wire
# (runs/clock-skew-eco.rst).
set eco_rounds 0
unset -nocomplain eco_slew_swap_ps
set eco_buffer_repair 1
set eco_repair 0
set eco_reroute_drc eco3_drc.rpt

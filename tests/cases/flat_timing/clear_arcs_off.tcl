# The reset synchronizer's clear arcs left off, so rst_n reaches no output.
set ::sta_preset_clear_arcs_enabled 0

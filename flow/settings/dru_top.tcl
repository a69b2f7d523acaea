# dru_top, around four hardened engines

set top dru_top

# synthesis
set flavours {L SL}
set abc_delay_ps 700
set blackboxes {dru_engine}

# timing
# rst_n reaches the ready outputs and res_valid through the clear pins of the
# reset synchronizer, and OpenSTA times those clear-to-output arcs only with
# this variable set. Every stage then times and repairs the path against its
# set_max_delay, which would otherwise end at the clear pins.
set ::sta_preset_clear_arcs_enabled 1

# views of hardened levels below this one
set block_lefs {build/dru_engine/views/dru_engine.lef}
set block_libs {build/dru_engine/views/dru_engine_SS.lib build/dru_engine/views/dru_engine_TT.lib build/dru_engine/views/dru_engine_FF.lib}

# floorplan
set core_sizing engines
set core_margin 2.16
set macro_halo 1.0
set row_min_width 14.0
set engine_channel 6.48
set bank_channel 16.0
# length of each engine channel left open for cells at the spine (flow/dru_top.macros.tcl)
set channel_open 6.0
set tap_distance 25
set min_routing_layer M2
set max_routing_layer M7

# power grid
set pdn_pin_layer M9

# placement
set place_density 0.62
set port_buffers_at_loads 1
# Each port buffer within 60 um of its port (flow/place.tcl): an input port
# drove up to 182 um of channel wire to its buffer beside the logic, and the
# 25 input nets over 320 ps at SS on the fourth pass's routed wires spanned
# 147 to 182 um (up to 406 ps, runs/top-fourth-eco.rst).
set port_buffer_reach 60
# Setup repair aims 30 ps past the period, kept for the clock tree and the
# routes that come later.
set repair_setup_margin 30
set scan_band_rows 8

# dru_top, from the clock tree on

# clock tree
set clock_wire_layer M5
set clock_gate_cell ICGx5_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Leaf buffers whose registers lie farther than this (um) move to the
# registers' centre before the balance (flow/cts.tcl): the decoder's issue
# clock leaves stood 30 to 54 um from their registers on the fourth pass.
set clock_leaf_reach 25
# Port registers clocked over 30 ps after the port registers' mean on the
# placement estimate at SS get the strongest leaf buffer and lose their
# dummy loads (flow/cts.tcl, flow/port_clocks.tcl); sign-off allows 45.5 ps
# on the routed wires, where the fourth pass read 47.0.
set cts_port_clock_late 30
set cts_port_clock_buffer BUFx16f_ASAP7_75t_SL

# clock balance after the tree (flow/cts.tcl), in ps of the placement
# estimate at SS, as in the engine
set clock_balance_passes 5
set clock_delay_margin 8
# The top's late sinks lie at the far ends of the channels between the
# engines. Moving their heads up the tree loaded the nets above and delayed
# everything else (386-458 ps became 388-477 ps), and delaying every branch
# up to the 90th percentile only moved the whole tree later (386-454 ps
# became 442-501 ps), so the top only delays branches early of the median.
set clock_advance_margin 1000
set clock_delay_buffer BUFx4_ASAP7_75t_SL
# The engines' clock pins are matched to the top's registers through their
# views' clock tree paths (flow/dru_top.clock.tcl), not by the branch balance.
set clock_balance_skip_masters {dru_engine}
# Registers whose clock is delayed on purpose after the match, and by how
# many delay buffers (flow/dru_top.clock.tcl, useful skew at the result merge)
set clock_late_sinks {u_result_merge.*/CLK res_*/CLK engine_res_ready*/CLK readback_ready*/CLK}
# Four buffers (about 90 ps) in the third pass; the merge and result
# registers are port registers (res_ready, res_data), and four put them
# 90.7 ps from the port registers' mean against sign-off's 45.5. One buffer,
# with res_valid buffered at the engine pin, met setup on the routed third
# pass's edited database (+32.6 ps, runs/top-third-eco.rst).
set clock_late_buffers 1
# Engine outputs whose nearest load lies over 30 um away and whose setup
# slack is within 30 ps get a buffer at the pin after the tree
# (flow/block_outputs.tcl).
set block_output_reach 30
set block_output_slack 30
set block_output_buffer BUFx12f_ASAP7_75t_SL

# tie cells, one for each load (flow/cts.tcl), placed within this many um
set tie_ports {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H}
set tie_separation 0

# timing repair
set cts_setup_margin 20
# Hold at FF went from met with 10 ps of margin after the tree to -25.8 ps
# on the third pass's global route and -33.7 ps on its routed wires, and no
# hold repair runs at the top after the tree, so the tree stage repairs
# with 35 ps, the hold buffers HB1xp67 to HB4xp67 freed for it.
set hold_margin 35
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# global route
# Repair on the global route's parasitics (flow/global_route.tcl).
set grt_repair 1
# Slew repair on the global route aims 35% below the limit. At 20% the
# fourth pass still read 164 pins over 320 ps at SS on its routed wires; at
# those pins the routed slew was 0.67 to 3.26 times the global route's
# estimate, 1.51 at the median (1.19 at the 10th percentile), and 320 / 1.51
# is 212 ps, a third below the limit (runs/top-fifth-pass.rst).
set grt_slew_margin 35
# Hold repair on the global route's parasitics ran past 50 minutes at its
# first iteration at the top's third pass (801 endpoints, worst -30.4 ps at
# FF), so the fourth pass repaired hold after the clock tree and in the
# routed ECO only. The fifth pass's slew repair at 35% buffered the write
# data nets of the SRAMs, and hold at FF went from met after the tree to
# -20.7 ps (122.5 ps in all, window_bank[6] wd_in) on the global route
# (runs/top-fifth-pass.rst), so hold is repaired here too, with the hold
# cells freed. From the global route to the routed wires hold at FF lost
# 8.5 ps on the fourth pass (-0.4 to -8.9) and 7.9 ps on the third, so the
# margin is 15 ps.
set grt_hold_repair 1
set grt_hold_margin 15
# Slew repaired again after the timing repair (flow/global_route.tcl).
set grt_repair_after_timing 1
# No clock balance on the global route at the top. On a trial global route
# (engine views of the engine's clock tree stage) the top's sinks lay between
# 450.2 and 637.1 ps; the first pass delayed 139 early branches, and the
# incremental reroute moved the latest sink to 694.5 ps, where undoing the
# pass left it. Before the engines were left out of the balance
# (clock_balance_skip_masters), each pass also put a buffer ahead of all four
# engines, which the second pass's 113 ps setup miss from u_engine2 res_valid
# into u_result_merge.pointer at global route fits. The branches are balanced
# once, on the placement estimate after the tree.
set grt_clock_balance 0
set clock_min_layer M4
# Over the engines the top's M6 power straps take 11 of every 17 tracks, and
# at 0.2 the router saw 28 gcells of M6 overflow at the engines' spine edges.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.1 M7 0.2}

# routed ECO: flavour swaps on paths within this many ps of missing setup at
# SS, for at most this many rounds of this many endpoints
set eco_setup_margin 10
set eco_rounds 10
set eco_paths 500
# Drivers of nets with a pin over 300 ps at SS on the extracted wires move
# from L to SL, which keeps every wire (flow/eco.tcl): the fifth pass's
# sign-off read one pin over the 320 ps limit (place12983/Y, 325.1 ps,
# runs/top-fifth-pass.rst).
set eco_slew_swap_ps 300
# Buffer and sizing repair after the swaps, with a hold margin of its own,
# and the nets it touches routed again (flow/eco.tcl). The fourth pass's
# tries of it did not converge in the engine channels
# (runs/top-fourth-eco.rst), and the fifth pass's routed database misses
# only what swaps can mend and two clock pins, so its ECO swaps alone.
set eco_buffer_repair 0
# The third pass's ECO repaired with 20 ps of hold margin and 20% of slew
# margin and made 3,599 cells, whose incremental route did not converge
# (runs/top-third-eco.rst). The fourth pass misses hold by 8.9 ps on three
# endpoints and slew on 164 pins, so its ECO repairs with 12 ps and 10%.
set eco_hold_margin 12
set eco_slew_margin 10
set eco_slew_buffer BUFx4_ASAP7_75t_L
# Loads still over the slew limit after repair get a buffer halfway between
# their driver and themselves, since at the top the wire gives the slew
# (SDFHx1 QN nets, channel nets of 150 to 210 um; runs/top-fourth-eco.rst).
set eco_slew_buffer_midway 1
# Input port nets whose loads read over a slew on the extracted wires can get
# a buffer at the port (eco_port_slew_ps, flow/eco.tcl). The fourth pass's
# first ECO buffered 50 such ports at 256 ps: their new nets, 150 to 180 um
# along the west middle channel beside the old ones, left 1,580 of the
# route's 3,278 violations there after 64 passes (runs/top-fourth-eco.rst),
# so the top's ECO leaves the port nets alone; their slew is the next
# placement's (port buffers nearer the ports).

# detailed route and fill
set route_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
# The fourth pass builds its useful-skew chains with one buffer and buffers
# its engine outputs after the tree, so its ECO does neither again; it frees
# the hold buffers for its hold repair (flow/eco.tcl).
set eco_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# Register clock pins over 55 ps of slew on the extracted wires (SS and FF
# loaded) get a clock buffer of their own (flow/eco.tcl); sign-off's limit is
# 60 ps at TT, and these leaf-wire slews read 2 ps lower at TT than at SS.
set eco_clock_pin_slew 55
set eco_clock_pin_buffer BUFx8_ASAP7_75t_SL
# Port registers whose clock reaches them over 38 ps after the port
# registers' mean at SS (sign-off allows 45.5) get a BUFx16f leaf buffer and
# lose the tree's dummy loads on that leaf: four leaves at the west end of
# the middle channel clock source registers 40 to 48.7 ps after the mean on
# the fourth pass (flow/port_clocks.tcl).
set eco_port_clock_late 38
set eco_port_clock_buffer BUFx16f_ASAP7_75t_SL
# The full reroute of the third pass's ECO (eco_full_reroute 1) routed clean
# but took the engine channels' port nets round the engines (src_data[41]
# 149.6 to 471.0 um, setup -1.38 ns at SS, runs/top-third-eco.rst), so the
# fourth pass's ECO of a few hundred cells routes only the changed nets.
set eco_full_reroute 0

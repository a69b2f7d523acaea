# The top's third ECO round (make top-eco3), on the second round's database
# and a fresh extraction of it: one clock branch gets a new source, hold is
# repaired as in the second round, and nothing else changes
# (runs/clock-skew-eco.rst).

# no flavour swaps: the first round made them
set eco_rounds 0
unset -nocomplain eco_slew_swap_ps eco_clock_pin_slew eco_port_clock_late eco_block_output_reach \
  eco_clock_late_buffers eco_port_slew_ps eco_reroute_pins
set eco_buffer_repair 1
set eco_repair 1
set eco_setup_margin 0
set eco_slew_margin 0
set eco_hold_margin 0.5

# On the clean rebuild's routed top the 402 sinks below clkbuf_4_1_0_clk_regs
# were the level's latest, 520 to 552 ps late at SS against 457 to 502 ps
# for the 10th to 90th percentile of the rest, the bank 10 SRAM clock pin the
# latest of all: the tree ran from clkbuf_2_0_0_clk_regs at (177, 157) 46 um
# east to clkbuf_2_0_1_clk_regs and clkbuf_3_0_0_clk_regs and 36 um back west
# to clkbuf_4_1_0_clk_regs at (188, 146), 94 ps from the one driver's output
# to the other's input. Three BUFx12f from clkbuf_2_0_0_clk_regs's output
# take about 60 ps on 11 um, so the subtree comes about 33 ps earlier and
# lies under the engines' latest registers (531 ps late in flat timing).
# u_engine3's clock pin read 196.4 ps at SS against 208.0 to 209.7 ps for
# the other three, but its own tree reads about 6 ps shorter than theirs in
# flat timing, so its registers' latest late arrival needs about 10 ps more
# (runs/clock-skew-eco.rst): the skew stage's swap of its private pin driver
# gives about 5 ps of it. (A BUFx4 spread halfway up the 95 um wire from
# engine_clock_east gave about 50 ps; beside the pin driver one buffer stage
# would still give about 18 to 24 ps, as each of the engine's root delay
# buffers does.)
set eco_clock_reparent {
  {clkbuf_4_1_0_clk_regs clkbuf_2_0_0_clk_regs BUFx12f_ASAP7_75t_SL 3}
}

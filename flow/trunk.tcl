# ----------------------------------------------------------------------------
# trunk.tcl : planned core trunk of release 1.6
# ----------------------------------------------------------------------------

# Nodes as name, parent, x and y in um. The root stands at the core_clk pin
# in the middle macro gap and drives the way north to three hubs in the
# channel, one for each of its west, middle and east runs. The taps stand
# over the four SRAM columns and the middle of the channel, at one depth.
set trunk_master sky130_fd_sc_hd__clkbuf_16
set core_trunk {
  {root    ""      1650.0   60.0}
  {hub_w   root    1600.0  876.0}
  {hub_m   root    1700.0  840.0}
  {hub_e   root    1800.0  876.0}
  {tap_w0  hub_w    520.0  876.0}
  {tap_w1  hub_w   1262.0  876.0}
  {tap_m   hub_m   1700.0  900.0}
  {tap_e0  hub_e   2156.0  876.0}
  {tap_e1  hub_e   2899.0  876.0}
}

# a unit gate gets a copy at another tap for at least this many registers
set gate_copy_least 16

# The fabric tree is held back at its root by about 0.6 ns at ss, beside
# the fabric_clk pin.
set fabric_delay       {sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2}
set fabric_delay_place {1690.0 40.0}

# Branch balance after the tree: the highest tree cell whose registers all
# arrive more than the gap before the latest at ss takes one clkbuf_2 a
# round, for at most the given rounds.
set leaf_pad_master sky130_fd_sc_hd__clkbuf_2
set leaf_pad_gap    0.12
set leaf_pad_rounds [setting_from_env TRUNK_PAD_ROUNDS 2]

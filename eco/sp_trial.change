# ----------------------------------------------------------------------------
# sp_trial.change : trial metal-only change on the release 1.4 base
# ----------------------------------------------------------------------------

# join PIN pin PIN   the pin joins the net that the other pin is on in the base
# join PIN net NET   the pin joins an existing net
# join PIN new NET   the pin joins a net that the change makes
# flop FLOP gate_of REGISTER   the used flop must be clocked behind that register's gate
# chain insert CHAIN FLOP after FLOP, chain move FROM TO

# ============================================================================
# Clone of GAIN bit 0
# ============================================================================

# The clone takes the bit's next state, reset and scan enable, and its clock
# from the group's clock buffer, fed from the bit's own gated branch ahead of
# its leaf buffer.
join spare_g11_dff0/D        pin u_regs.shadow_gain\[0\]$_DFFE_PN0P_/D
join spare_g11_dff0/RESET_B  pin u_regs.shadow_gain\[0\]$_DFFE_PN0P_/RESET_B
join spare_g11_dff0/SCE      pin u_regs.shadow_gain\[0\]$_DFFE_PN0P_/SCE
join spare_g11_clkbuf0/A     pin clkbuf_0__00528_/A
join spare_g11_clkbuf0/X     new eco_trial_clk
join spare_g11_dff0/CLK      new eco_trial_clk
flop spare_g11_dff0 gate_of u_regs.shadow_gain\[0\]$_DFFE_PN0P_

# the register read path moves to the clone
join spare_g11_dff0/Q        new eco_trial_gain0
join _26769_/B2              new eco_trial_gain0

# ============================================================================
# Scan
# ============================================================================

# The clone follows bit 0 in chain 3, behind the hold delay that bit 0
# already has, and drives the next flop through the group's delay cells.
join spare_g11_dff0/SCD      pin u_regs.shadow_gain\[33\]$_DFFE_PN0P_/SCD
join spare_g11_dly0/A        new eco_trial_gain0
join spare_g11_dly0/X        new eco_trial_scan0
join spare_g11_dly1/A        new eco_trial_scan0
join spare_g11_dly1/X        new eco_trial_scan1
join u_regs.shadow_gain\[33\]$_DFFE_PN0P_/SCD new eco_trial_scan1
chain insert 3 spare_g11_dff0 after u_regs.shadow_gain\[0\]$_DFFE_PN0P_

# Chain 3 is now two flops longer than chains 0 and 1. Where chain 3 meets
# chain 2, its first flop moves in ahead of the last flop of chain 2, and the
# first flop of chain 2 moves likewise into chain 1, so that every chain
# still ends on a flop with a reset.
join u_idwt.g_level\[4\].u_lift.even_prev\[4\]$_DFFE_PP_/SCD  pin u_idwt.cb_rd_en$_DFF_PP0_/SCD
join u_idwt.cb_rd_en$_DFF_PP0_/SCD                           pin u_idwt.g_band\[1\].fill\[0\]$_DFF_PP0_/SCD
join u_idwt.g_band\[1\].fill\[0\]$_DFF_PP0_/SCD              pin u_idwt.g_level\[4\].u_lift.even_prev\[4\]$_DFFE_PP_/SCD
chain move 3 2

join u_listener.line_back\[11\]$_DFFE_PP_/SCD                pin u_listener.ev_accepted$_DFF_PP0_/SCD
join u_listener.ev_accepted$_DFF_PP0_/SCD                    pin u_unpacker.window\[51\]$_DFFE_PP_/SCD
join u_unpacker.window\[51\]$_DFFE_PP_/SCD                   pin u_listener.line_back\[11\]$_DFFE_PP_/SCD
chain move 2 1

# ----------------------------------------------------------------------------
# irq.change : release 1.5 metal-only change on the 1.4 base
# ----------------------------------------------------------------------------

# join PIN pin PIN   the pin joins the net that the other pin is on in the base
# join PIN net NET   the pin joins an existing net
# join PIN new NET   the pin joins a net that the change makes
# flop FLOP gate_of REGISTER   the used flop must be clocked behind that register's gate
# chain insert CHAIN FLOP after FLOP, chain move FROM TO

# ============================================================================
# counts_valid
# ============================================================================

# Group 12 stands about 120 um from snapshot_copied. The flop takes the ungated
# trunk that feeds the leaf buffer of snapshot_copied, and that flop's reset
# and scan enable.
join spare_g12_clkbuf0/A     pin clkbuf_leaf_6_fabric_clk/A
join spare_g12_clkbuf0/X     new irq_counts_clk
join spare_g12_dff0/CLK      new irq_counts_clk
join spare_g12_dff0/RESET_B  pin u_regs.snapshot_copied$_DFF_PN0_/RESET_B
join spare_g12_dff0/SCE      pin u_regs.snapshot_copied$_DFF_PN0_/SCE
flop spare_g12_dff0 gate_of u_regs.snapshot_copied$_DFF_PN0_

# The mux holds the flop while neither a copy is made nor the core is seen in
# reset. The select is the nor2 of snapshot_copy and the inverted
# core_running, so the mux loads core_running on A0 and holds on A1.
join spare_g12_nor0/A        pin u_regs.snapshot_copied$_DFF_PN0_/D
join spare_g12_nor0/B        pin _14126_/A
join spare_g12_nor0/Y        new irq_counts_hold
join spare_g12_inv0/A        pin _14126_/A
join spare_g12_inv0/Y        new irq_core_running
join spare_g12_mux0/S        new irq_counts_hold
join spare_g12_mux0/A0       new irq_core_running
join spare_g12_mux0/A1       new irq_counts_valid_late
join spare_g12_mux0/X        new irq_counts_next
join spare_g12_dff0/D        new irq_counts_next

# Every hop from the new flop is a fabric_clk hop with 0.6 ns of hold
# uncertainty, so its output reaches the mux, the nand2 and the scan chain
# through the group's delay cells.
join spare_g12_dff0/Q        new irq_counts_valid
join spare_g12_dly0/A        new irq_counts_valid
join spare_g12_dly0/X        new irq_counts_valid_late

# ============================================================================
# snapshot_copied
# ============================================================================

# snapshot_copied takes a copy only while counts_valid is set.
join spare_g12_nand0/A       pin u_regs.snapshot_copied$_DFF_PN0_/D
join spare_g12_nand0/B       new irq_counts_valid_late
join spare_g12_nand0/Y       new irq_copied_n
join spare_g12_inv1/A        new irq_copied_n
join spare_g12_inv1/Y        new irq_copied_next
join u_regs.snapshot_copied$_DFF_PN0_/D new irq_copied_next

# ============================================================================
# Scan
# ============================================================================

# The flop goes ahead of snapshot_copied in chain 3. It takes the end of
# the hold delay that already comes from write_phase, and snapshot_copied
# takes the delayed counts_valid.
join spare_g12_dff0/SCD      pin u_regs.snapshot_copied$_DFF_PN0_/SCD
join u_regs.snapshot_copied$_DFF_PN0_/SCD new irq_counts_valid_late
chain insert 3 spare_g12_dff0 after u_regs.write_phase$_DFF_PN0_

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

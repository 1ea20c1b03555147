# ----------------------------------------------------------------------------
# vdec_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk   -period 13.333 [get_ports core_clk]
create_clock -name fabric_clk -period 20.000 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.60 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# functional mode holds both test controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Derates, drivers and loads
# ============================================================================

set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The sky130 SRAM has a typical view only, so it carries twice the OCV
# derate. The IHP reference is timed with the same set on its own kit.
if {![info exists kit]} {
  set kit sky130
}
if {$kit eq "ihp"} {
  set port_driver sg13g2_buf_4
} else {
  set port_driver sky130_fd_sc_hd__buf_4
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
}

set_driving_cell -lib_cell $port_driver -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The standard cells' own limit. The SRAM inputs are held to 0.5 ns by the
# limit that the run-time copy of the macro's view writes on each of them.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# ============================================================================
# core_clk interfaces
# ============================================================================

set core_io [at_mean_arrival core_clk]

# stream
set stream_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_io -max 5.3 $stream_in
set_input_delay  {*}$core_io -min 0.0 $stream_in
set_output_delay {*}$core_io -max 5.3 [get_ports s_axis_tready]
set_output_delay {*}$core_io -min 0.0 [get_ports s_axis_tready]

# gPTP time
set_input_delay  {*}$core_io -max 6.0 [get_ports {ptp_time[*]}]
set_input_delay  {*}$core_io -min 0.0 [get_ports {ptp_time[*]}]

# pixel port
set pixel_out [get_ports {pix_data[*] pix_valid pix_sol pix_eol pix_sof}]
set_output_delay {*}$core_io -max 6.7 $pixel_out
set_output_delay {*}$core_io -min 0.0 $pixel_out
set_input_delay  {*}$core_io -max 6.7 [get_ports pix_ready]
set_input_delay  {*}$core_io -min 0.0 [get_ports pix_ready]

# ============================================================================
# fabric_clk interfaces
# ============================================================================

set fabric_io [at_mean_arrival fabric_clk]

# AHB-Lite
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric_io -max 10.0 $ahb_in
set_input_delay  {*}$fabric_io -min 0.0  $ahb_in
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_io -max 10.0 $ahb_out
set_output_delay {*}$fabric_io -min 0.0  $ahb_out

# HRESETn is released synchronously to fabric_clk by the system.
set_input_delay  {*}$fabric_io -max 10.0 [get_ports fabric_rst_n]
set_input_delay  {*}$fabric_io -min 0.0  [get_ports fabric_rst_n]

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# Each synchronizer's first stage takes a signal from the other clock. Its
# delay is bounded to one core period, and hold is left out because the
# arrival is unrelated to the capturing clock.
set sync_first_stages [get_pins {
  u_regs.u_commit_request_sync.stage1*/D
  u_regs.u_commit_ack_sync.stage1*/D
  u_regs.u_snapshot_request_sync.stage1*/D
  u_regs.u_snapshot_ack_sync.stage1*/D
  u_regs.u_fabric_reset_core.stage1*/D
}]
set_max_delay 13.333 -ignore_clock_latency -to $sync_first_stages
set_false_path -hold -to $sync_first_stages

# The commit bank and the snapshot hold bank are held stable while the far
# side copies them on a synchronized request edge, so they only need to
# settle within the two-stage synchronizer's delay. Only their paths into the
# other clock are bounded so.
set commit_bank [get_cells {
  u_regs.commit_stream_id*
  u_regs.commit_active_lines*
  u_regs.commit_pres_offset*
  u_regs.commit_lead_limit*
  u_regs.commit_window*
  u_regs.commit_gain*
}]
set_max_delay 13.333 -ignore_clock_latency -from $commit_bank -to [get_clocks core_clk]
set_false_path -hold -from $commit_bank -to [get_clocks core_clk]

set snapshot_bank [get_cells {
  u_regs.snapshot_counts*
  u_regs.snapshot_period*
}]
# the snapshot bank, read by the fabric on the same terms
set_max_delay 13.333 -ignore_clock_latency -from $snapshot_bank -to [get_clocks fabric_clk]
set_false_path -hold -from $snapshot_bank -to [get_clocks fabric_clk]

# The core reset is asserted at any time and released through reset_sync,
# so only its delay to the synchronizer and the bypass is bounded.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# A lockup latch passes a scan chain from core_clk to fabric_clk. Its path
# carries data only in shift mode, so in functional mode it is bounded like
# the other crossings. The latches exist once the chains are stitched.
set scan_lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $scan_lockups] > 0} {
  set_max_delay 13.333 -ignore_clock_latency -through $scan_lockups
  set_false_path -hold -through $scan_lockups
}

# Scan data moves only in shift mode, where it is timed. The budgets stand
# so that every port is constrained.
# The stitch orders every chain by clock with the core domain first, so only
# chain 3 reaches the fabric domain and ends there.
set_input_delay  {*}$core_io   -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_io   -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$core_io   -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_io   -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$fabric_io -max 10.0 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric_io -min 0.0  [get_ports {scan_out[3]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

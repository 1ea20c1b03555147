# ----------------------------------------------------------------------------
# vdec_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# Both clocks come from the tester at 20 MHz and are timed together.
create_clock -name core_clk   -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]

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

# scan_mode bypasses the reset synchronizer; scan_en stays free so that
# both shift and capture paths are timed
set_case_analysis 1 [get_ports scan_mode]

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
# core_clk ports
# ============================================================================

set core_io [at_mean_arrival core_clk]

set core_in [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tvalid s_axis_tlast ptp_time[*] pix_ready core_rst_n scan_en scan_in[*]}]
set_input_delay  {*}$core_io -max 10.0 $core_in
set_input_delay  {*}$core_io -min 0.0  $core_in

# The stitch orders every chain by clock with the core domain first, so only
# chain 3 ends in the fabric domain.
set core_out [get_ports {s_axis_tready pix_data[*] pix_valid pix_sol pix_eol pix_sof scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_io -max 10.0 $core_out
set_output_delay {*}$core_io -min 0.0  $core_out

# ============================================================================
# fabric_clk ports
# ============================================================================

set fabric_io [at_mean_arrival fabric_clk]

set fabric_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready fabric_rst_n}]
set_input_delay  {*}$fabric_io -max 10.0 $fabric_in
set_input_delay  {*}$fabric_io -min 0.0  $fabric_in

set fabric_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[3]}]
set_output_delay {*}$fabric_io -max 10.0 $fabric_out
set_output_delay {*}$fabric_io -min 0.0  $fabric_out

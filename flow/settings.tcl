# ----------------------------------------------------------------------------
# settings.tcl : layout settings by stage
# ----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ============================================================================
# Design and folders
# ============================================================================

set design_name   vdec
set root_dir      [file normalize [file join [file dirname [info script]] ..]]
set flow_dir      $root_dir/flow
set build_dir     [setting_from_env FLOW_BUILD $root_dir/build/flow]
set netlist       [setting_from_env NETLIST    $root_dir/build/synth/vdec.v]
set sdc_func      [setting_from_env SDC_FUNC   $root_dir/constraints/vdec_func.sdc]
set sdc_shift     [setting_from_env SDC_SHIFT  $root_dir/constraints/vdec_shift.sdc]
set thread_count  8

# ============================================================================
# Kit
# ============================================================================

set pdk_dir       $::env(PDK_ROOT)/sky130A
set cell_dir      $pdk_dir/libs.ref/sky130_fd_sc_hd
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8

set tech_lef      $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef      $cell_dir/lef/sky130_fd_sc_hd.lef
set lib_ss        $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_ff        $cell_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# run-time SRAM views: Liberty with a 0.5 ns limit on every input, LEF with
# each input's gate area from the macro's netlist
set view_dir      [setting_from_env SRAM_VIEWS $build_dir/views]
set sram_lef      $view_dir/$sram_master.lef
set sram_lib      $view_dir/${sram_master}_TT_1p8V_25C.lib

# RC rules for estimates and extraction, slow corner with max RC
set rc_rules_ss   $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rc_rules_ff   $pdk_dir/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

set dont_use      {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_16}

# ============================================================================
# Floorplan
# ============================================================================

set site_name          unithd
set target_utilization 0.45
set aspect_ratio       2.0
set die_margin         20.0
set macro_halo         10.0
set macro_pair_gap     60.0
set gap_share_west     0.3
set gap_share_middle   0.4

# The router's gcells are 6.9 um square from the die origin. SRAM top edges
# between 0.6 and 1.6 um above a gcell line have routed, 2.5 and 3.6 did not.
set gcell_pitch        6.9
set sram_edge_window   {0.6 1.6}

# north row from west to east in R0, south row in MX
set macros_north  {u_slice_buffer.u_slice_ram0.u_macro u_slice_buffer.u_slice_ram2.u_macro
                   u_coef_bank.u_coef_ram0.u_macro     u_coef_bank.u_coef_ram2.u_macro}
set macros_south  {u_slice_buffer.u_slice_ram1.u_macro u_slice_buffer.u_slice_ram3.u_macro
                   u_coef_bank.u_coef_ram1.u_macro     u_coef_bank.u_coef_ram3.u_macro}

set signal_layers      met1-met4
set clock_layers       met1-met4

# track pitches and offsets {x_offset x_pitch y_offset y_pitch}
set tracks {
  li1  {0.23 0.46 0.17 0.34}
  met1 {0.17 0.34 0.17 0.34}
  met2 {0.23 0.46 0.23 0.46}
  met3 {0.34 0.68 0.34 0.68}
  met4 {0.46 0.92 0.46 0.92}
  met5 {1.70 3.40 1.70 3.40}
}

# ============================================================================
# Pins
# ============================================================================

set pin_layer_hor  met3
set pin_layer_ver  met2
set pins_west      {s_axis_*}
set pins_east      {pix_*}
set pins_south     {ahb_* irq ptp_* core_clk core_rst_n fabric_clk fabric_rst_n scan_*}

# ============================================================================
# Power grid
# ============================================================================

set power_net      VPWR
set ground_net     VGND
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance   14
set tie_master     sky130_fd_sc_hd__conb_1

# layer {width pitch offset}
set rail_met1      {0.48}
set strap_met4     {1.60 27.60 13.80}
set strap_met5     {1.60 27.20 13.60}

# ============================================================================
# Scan
# ============================================================================

set scan_chain_count  4
set scan_band_height  40.0
set lockup_master     sky130_fd_sc_hd__dlxtn_1
set scan_twins {
  dfrtp  sdfrtp
  dfxtp  sdfxtp
  dfstp  sdfstp
  dfrbp  sdfrbp
  dfsbp  sdfsbp
  dfxbp  sdfxbp
  dfbbp  sdfbbp
  dfrtn  sdfrtn
  dfbbn  sdfbbn
  edfxtp sedfxtp
}
set synchronizer_first_stage {\.stage1(\[[0-9]+\])?\$}
set scan_enable_leaf_master  sky130_fd_sc_hd__buf_4
set scan_enable_root_master  sky130_fd_sc_hd__buf_8
set scan_enable_leaf_fanout  24
set scan_enable_root_fanout  16

# ============================================================================
# Placement
# ============================================================================

set place_seed            1
set place_density_floor   0.55
set place_density_cap     0.70
set place_mouth_blockages 0
set mouth_blockage_depth  60.0
set sram_net_weight       4

# ============================================================================
# Placed timing
# ============================================================================

set pointer_loop_cells {u_unpacker.*pointer*}

# ============================================================================
# Scenes and hooks after placement
# ============================================================================

set layout_hooks   [setting_from_env LAYOUT_HOOKS $root_dir/tools/pnr_hooks.tcl]

# scene, mode, corner
set scene_list {
  func_ss   func   ss
  shift_ss  shift  ss
  func_ff   func   ff
  shift_ff  shift  ff
}
set corner_libraries(ss) sky130_fd_sc_hd__ss_100C_1v60
set corner_libraries(ff) sky130_fd_sc_hd__ff_n40C_1v95
set sram_library         ${sram_master}_TT_1p8V_25C_lib

# The nitride poly cut of and2_0 at its left edge breaks npc.2 against most
# neighbours (six markers in the first deck run, beside decap_12, buf_1 and
# o21ai_0). Its instances take the same-sized and2_1, and repairs leave it out.
set npc_swaps {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__and2_1}

# ============================================================================
# Clock tree
# ============================================================================

set cts_root_buffer   sky130_fd_sc_hd__clkbuf_8
set cts_buffers       {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set cts_max_skew      0.25
set cts_max_slew      0.18

# Leaves gather up to 30 registers within 120 um. The builder's own smaller
# clusters gave a core tree 19 to 26 buffers deep, 7.3 ns at ss, and that
# latency against the 2.8 ns fabric tree cost 900 more hold buffers in shift.
set cts_cluster_size  30
set cts_cluster_span  120

# repair margins, ns and percent of each limit
set setup_margin      0.05
set hold_margin       0.15
set slew_margin       20
set cap_margin        20

# delay cells between synchronizer stages, at most per synchronizer
set sync_delay_master sky130_fd_sc_hd__dlygate4sd3_1
set sync_delay_limit  3

# ============================================================================
# Routing
# ============================================================================

# Global router capacity cut by layer. The 165 south pins rise on met2
# through the 211 um middle gap, and any cut on met2 there overflowed the
# global route (cuts of 0.45 and 0.35 on met1 and met2 left 2,166 tracks
# over, 0.3 and 0.2 left 635).
set layer_adjustment {
  met1 0.0
  met2 0.0
  met3 0.0
  met4 0.0
}
set diode_master      sky130_fd_sc_hd__diode_2
set diode_lef         $view_dir/sky130_fd_sc_hd_diode.lef
set antenna_margin    30
set antenna_rounds    3

# ============================================================================
# Finish
# ============================================================================

# Rows are filled with decap cells, and gaps narrower than those with fill cells.
set decap_pattern     sky130_fd_sc_hd__decap_*
set decap_masters     {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                       sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_masters      {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set final_dir         $build_dir/final
set cell_gds          $cell_dir/gds/sky130_fd_sc_hd.gds
set sram_gds          $pdk_dir/libs.ref/sky130_sram_macros/gds/$sram_master.gds
set layer_map         $pdk_dir/libs.tech/klayout/tech/sky130A.map
set stream_python     [setting_from_env PYTHON_EXE python3]

# ============================================================================
# ECO
# ============================================================================

# corner names of the sign-off run's parasitics, read with ECO_SPEF_DIR
set eco_spef_names(ss) ss_100C_1v60
set eco_spef_names(ff) ff_n40C_1v95

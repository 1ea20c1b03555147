# ----------------------------------------------------------------------------
# synth_fix.tcl : gatesyn synthesis of release 1.7 with bank gating
# ----------------------------------------------------------------------------
#
# gatesyn tools/synth_fix.tcl KIT OUTDIR SOURCE_ROOT LANES CHOICES [LIKE]
#   Synthesizes the tree under SOURCE_ROOT as synth_eco.tcl does, with a
#   clock gate on every register bank whose load enable synthesis can see.

set kit     [lindex $argv 0]
set outdir  [lindex $argv 1]
set source  [lindex $argv 2]
set lanes   [lindex $argv 3]
set choices [lindex $argv 4]
set like    [expr {[llength $argv] > 5 ? [lindex $argv 5] : ""}]
set pdk     $::env(PDK_ROOT)

file mkdir $outdir
set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================

if {$kit eq "sky130"} {
  set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
  read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef -library $cells/lef/sky130_fd_sc_hd.lef
  set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* sky130_fd_sc_hd__*_16}
  set gate_cell sky130_fd_sc_hd__sdlclkp_1
} else {
  set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
  read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
  read_lef -tech $cells/lef/sg13g2_tech.lef
  read_lef -library $cells/lef/sg13g2_stdcell.lef
  set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_dlygate*}
  set gate_cell sg13g2_slgcp_1
}

# ============================================================================
# Sources
# ============================================================================

set sources [concat \
  [list $source/rtl/sync_2ff.sv $source/rtl/reset_sync.sv] \
  [glob $source/rtl/$kit/*.sv] \
  [lsort [glob $source/rtl/vdec*.sv]]]

read_rtl -top vdec -parameter UNPACK_LANES=$lanes {*}$sources

set_register_policy keep
set_keep_registers

# ============================================================================
# Clock gating
# ============================================================================

set_clock_gating -cells $gate_cell -min_bits 8 -max_bits 30 -shut_in_reset -not_behind_gates \
  -except {u_idwt.pix_* u_listener.in_*}

# ============================================================================
# Constraints
# ============================================================================

# Synthesis keeps the multiplexer of a load enable behind a clear that is
# neither timed nor a reset, and of a bank that a timing exception starts
# from. Two bounds of the functional constraints leave banks so, and they
# are replaced below for synthesis alone. The layout and the sign-off keep
# both as written.
set source_sdc [open $source/constraints/vdec_func.sdc]
set text [read $source_sdc]
close $source_sdc

proc replace_once {text old new what} {
  set at [string first $old $text]
  if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
    error "synth_fix: $what is not found once in the functional constraints"
  }
  return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

# The bound on core_rst_n leaves the clear of every core bank untimed,
# through reset_sync's scan bypass, so core_rst_n and scan_mode are timed as
# core inputs.
set text [replace_once $text {set_max_delay 13.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
} {set_input_delay {*}$core_io -max 6.0 [get_ports {core_rst_n scan_mode}]
set_input_delay {*}$core_io -min 0.0 [get_ports {core_rst_n scan_mode}]
} "the core reset bound"]

# The snapshot bank's bound into the fabric is set on the three fabric
# banks that it reaches, since a bound from the bank keeps the bank's own
# load enable as a multiplexer.
set text [replace_once $text {set_max_delay 13.333 -ignore_clock_latency -from $snapshot_bank -to [get_clocks fabric_clk]
set_false_path -hold -from $snapshot_bank -to [get_clocks fabric_clk]
} {set_max_delay 13.333 -ignore_clock_latency -to [get_pins {u_regs.status_counts*/D u_regs.status_period*/D u_regs.count_changed*/D}]
} "the snapshot bank bound"]

set synth_sdc [open $outdir/vdec_func_synth.sdc w]
puts -nonewline $synth_sdc $text
close $synth_sdc
read_sdc -read_dir /opt/signoff $outdir/vdec_func_synth.sdc

# ============================================================================
# Build
# ============================================================================

set_layout_estimate -figures {aim 0.85}

if {$like ne ""} {
  synthesize -effort high -stages $outdir/stages -like $like
} else {
  synthesize -effort high -stages $outdir/stages
}
write_hints $outdir/hints
write_netlist $outdir/vdec.v
report_choices > $choices

report_results
report_cell_usage
report_checks -path_count 20 -digits 3

# enables of every clock gate, inferred or instantiated
report_checks -to [get_pins -hierarchical */GATE] -path_count 300 -format end -digits 3

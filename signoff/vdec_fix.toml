# ----------------------------------------------------------------------------
# vdec_fix.toml : sign-off of release 1.7, fault mends
# ----------------------------------------------------------------------------

include = ["signoff/vdec_pwr.limits.toml", "signoff/vdec.power.toml"]
name    = "vdec_fix"
design  = "signoff/vdec_fix.design.json"

# The outline, pins, pin order and ports of release 1.0, which every later
# release has kept, are kept. The release is laid out afresh from its own
# synthesis, so nothing else of the earlier layout is compared.
[frozen]
start  = "build/flow/final/vdec.def"
keep   = ["outline", "pins", "pin_order", "ports"]
reason = "a full-layer revision of the 75 MHz product, laid out afresh in its outline with its pins"

# The 1.5 tree with the gating patch and the fault mends, its synthesis
# with gating throughout and its layout
[files]
synth = "build/fix/synth/vdec.v"
def   = "build/fix/flow/final/vdec.def"
gds   = "build/fix/flow/final/vdec.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["build/fix/src/constraints/vdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/fix/src/constraints/vdec_shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# Run-time views from scripts/sram_views.py: the LEF gives each input the gate
# area that the macro's SPICE netlist shows on it, and the Liberty copy holds
# every input to the macro's default 0.5 ns in place of the 0.04 ns that no
# cell meets.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds   = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib   = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the register slave never signals an error, so HRESP is always OKAY"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to fabric_clk"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hsize[2]", "ptp_time[48]", "ptp_time[49]", "ptp_time[50]", "ptp_time[51]", "ptp_time[52]", "ptp_time[53]", "ptp_time[54]", "ptp_time[55]", "ptp_time[56]", "ptp_time[57]", "ptp_time[58]", "ptp_time[59]", "ptp_time[60]", "ptp_time[61]", "ptp_time[62]", "ptp_time[63]"]
reason = "NONSEQ and SEQ start a transfer alike, sizes above a word are taken as a word, and the pacer keeps times modulo 2^48 ns, compared as signed differences"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "the core reset is released through reset_sync in the core and, for the fabric's view, in the fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.fabric_awake"]
reason = "the core sees the fabric reset, registered in the fabric, through a two-stage synchronizer, so both its edges are synchronous"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.commit_request", "u_regs.commit_ack", "u_regs.snapshot_request", "u_regs.snapshot_ack"]
reason = "four-phase request and acknowledge of the commit and snapshot handshakes"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["*"]
reason = "in shift mode both clocks come from the tester in phase at 50 ns and every path between them is timed as within one clock"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.commit_stream_id", "u_regs.commit_active_lines", "u_regs.commit_pres_offset", "u_regs.commit_lead_limit", "u_regs.commit_window", "u_regs.commit_gain", "u_regs.commit_restart", "u_regs.snapshot_counts", "u_regs.snapshot_period"]
reason = "banks held stable while the far side copies them on the synchronized request's rising edge"

# ============================================================================
# Ports the limits leave out in functional mode
# ============================================================================

# The specification's port budgets name no driver for the clocks, resets and
# test ports in functional mode; they get the same driver and load as every
# other port.
[[timing.port]]
name   = "core_clk"
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "fabric_clk"
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "core_rst_n"
modes  = ["func"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_*"
modes  = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

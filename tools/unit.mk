# ----------------------------------------------------------------------------
# unit.mk : simulator runs of the unit testbenches
# ----------------------------------------------------------------------------
#
# make -f tools/unit.mk -k unit

include tools/tools.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c

UNIT_DIR      ?= build/unit
UNIT_THREADS  ?= 4
UNIT_TIMEOUT  ?= 300

# copies of the register testbench or RTL can stand in, for mutants made by hand
REGS_TB       ?= tests/unit/regs_tb.sv
REGS_RTL      ?= rtl/vdec_regs.sv

# and a release's copies of the pacer and listener benches and RTL
PACER_TB      ?= tests/unit/pacer_tb.sv
PACER_RTL     ?= rtl/vdec_pacer.sv
LISTENER_TB   ?= tests/unit/listener_tb.sv
LISTENER_RTL  ?= rtl/vdec_listener.sv rtl/vdec_slice_buffer.sv

# the gated SRAM wrapper exists only in the release 1.2 copy of the tree
LP_SRAM_RTL   ?= build/lp/src/rtl/sky130/sram_512x32.sv
LP_GATE_RTL   ?= build/lp/src/rtl/sky130/clock_gate.sv

# ============================================================================
# Benches
# ============================================================================

GATE_MODELS   := rtl/sky130/clock_gate.sv tb/models/sky130_fd_sc_hd__sdlclkp_1.v
SRAM_MODELS   := rtl/sky130/sram_512x32.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

UNITS         := unpacker_4 unpacker_2 regs pacer idwt listener

# options, files and pass line of each bench
unpacker_4_ARGS  := --top unpacker_tb -GUNPACK_LANES=4
unpacker_4_FILES := tests/unit/unpacker_tb.sv rtl/vdec_unpacker.sv rtl/vdec_dequant.sv $(GATE_MODELS)
unpacker_4_PASS  := ^PASS unpacker_tb lanes 4$$

unpacker_2_ARGS  := --top unpacker_tb -GUNPACK_LANES=2
unpacker_2_FILES := $(unpacker_4_FILES)
unpacker_2_PASS  := ^PASS unpacker_tb lanes 2$$

regs_ARGS        := --top regs_tb
regs_FILES       := $(REGS_TB) rtl/sync_2ff.sv rtl/reset_sync.sv $(REGS_RTL) $(GATE_MODELS)
regs_PASS        := ^1 passed, 0 failed$$

pacer_ARGS       := --top pacer_tb
pacer_FILES      := $(PACER_TB) $(PACER_RTL) $(GATE_MODELS)
pacer_PASS       := ^PASS pacer_tb, [0-9]+ releases checked$$

idwt_ARGS        := --top idwt_tb
idwt_FILES       := tests/unit/idwt_tb.sv rtl/vdec_idwt.sv rtl/vdec_lift53.sv rtl/vdec_coef_bank.sv \
                    $(SRAM_MODELS) $(GATE_MODELS)
idwt_PASS        := ^PASS$$

listener_ARGS    := --top listener_tb
listener_FILES   := $(LISTENER_TB) $(LISTENER_RTL) $(SRAM_MODELS) $(GATE_MODELS)
listener_PASS    := ^PASS listener_tb$$

# Not in UNITS, since release 1.6 runs it on the patched register block
# (make pwr-unit-counters). It passes on the released one too.
regs_counters_ARGS  := --top regs_counters_tb
regs_counters_FILES := tests/unit/regs_counters_tb.sv rtl/sync_2ff.sv rtl/reset_sync.sv $(REGS_RTL) $(GATE_MODELS)
regs_counters_PASS  := ^PASS regs_counters_tb, [0-9]+ count words checked$$

# not in UNITS, since it needs the patched copy (make lp-src)
sram_gating_ARGS  := --top sram_gating_tb
sram_gating_FILES := tests/unit/sram_gating_tb.sv $(LP_SRAM_RTL) $(LP_GATE_RTL) \
                     tb/models/sky130_fd_sc_hd__sdlclkp_1.v \
                     tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
sram_gating_PASS  := ^PASS sram_gating_tb, [0-9]+ requests, [0-9]+ clk0 edges$$

.PHONY: unit $(UNITS) sram_gating regs_counters

unit: $(UNITS)
	@echo "unit: $(words $(UNITS)) benches passed"

# ============================================================================
# Runs
# ============================================================================

# A run passes on exit status 0, its pass line and no FAIL anywhere in its log.
# Anything else fails, a time-out too.
$(UNITS) sram_gating regs_counters:
	@rm -rf $(UNIT_DIR)/$@
	@mkdir -p $(UNIT_DIR)/$@
	@start=$$EPOCHREALTIME; \
	status=0; \
	timeout $(UNIT_TIMEOUT) $(SIMULATOR) $($@_ARGS) $($@_FILES) \
	  --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --cache $(UNIT_DIR)/$@/cache \
	  > $(UNIT_DIR)/$@/sim.log 2>&1 || status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$EPOCHREALTIME 'BEGIN { printf "%.1f", end - start }'); \
	if [ $$status -eq 124 ]; then verdict="timed out after $(UNIT_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then verdict="FAILED, exit $$status"; \
	elif grep -q FAIL $(UNIT_DIR)/$@/sim.log; then verdict="FAILED in the log"; \
	elif ! grep -Eq '$($@_PASS)' $(UNIT_DIR)/$@/sim.log; then verdict="FAILED, no pass line"; \
	else verdict=passed; fi; \
	echo "$@: $$verdict, $$seconds s, log $(UNIT_DIR)/$@/sim.log"; \
	if [ "$$verdict" != passed ]; then grep -m 10 FAIL $(UNIT_DIR)/$@/sim.log || tail -5 $(UNIT_DIR)/$@/sim.log; exit 1; fi

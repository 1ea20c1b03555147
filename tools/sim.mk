# ----------------------------------------------------------------------------
# sim.mk : gate-level runs and the pixel and register trace comparisons
# ----------------------------------------------------------------------------
#
# make -f tools/sim.mk -j 4 trace
# make -f tools/sim.mk -j 4 TRACE_THREADS=1 regtrace

include tools/tools.mk

SHELL          := /bin/bash
.SHELLFLAGS    := -eu -o pipefail -c

# ============================================================================
# Netlists and models
# ============================================================================

TRACE_SKY130   ?= build/synth/vdec.v
TRACE_IHP      ?= build/synth_ihp/vdec.v
TRACE_TESTS    ?= workload lost
TRACE_DIR      ?= build/trace
TRACE_THREADS  ?= 2
TRACE_PERIOD   ?= 13.333
TRACE_PLUSARGS ?=

SKY130_CELLS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
IHP_CELLS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

TRACE_BENCH    ?= $(filter %.sv %.v,$(shell cat tb/bench.f))
BENCH_FILES    := $(TRACE_BENCH) scripts/pixel_recorder.sv
KITS           := sky130 ihp
RUNS           := $(foreach kit,$(KITS),$(foreach test,$(TRACE_TESTS),$(TRACE_DIR)/$(kit)_$(test).trace))

.PHONY: trace regtrace FORCE
FORCE:

trace: $(RUNS)
	@python3 scripts/compare_traces.py $(TRACE_DIR) --tests $(TRACE_TESTS) \
	  --period $(TRACE_PERIOD) | tee $(TRACE_DIR)/compare.txt

# ============================================================================
# File lists
# ============================================================================

# The sky130 cells run as zero-delay functional models.
$(TRACE_DIR)/sky130.f: FORCE
	@test -f $(TRACE_SKY130) || { echo "trace: no netlist $(TRACE_SKY130)"; exit 1; }
	@mkdir -p $(TRACE_DIR)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= \
	  "-v $(SKY130_CELLS)/primitives.v" "-v $(SKY130_CELLS)/sky130_fd_sc_hd.v" \
	  "-v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
	  $(TRACE_SKY130) $(BENCH_FILES) > $@

# FUNCTIONAL selects the IHP SRAM's behavioural core.
$(TRACE_DIR)/ihp.f: FORCE
	@test -f $(TRACE_IHP) || { echo "trace: no netlist $(TRACE_IHP)"; exit 1; }
	@mkdir -p $(TRACE_DIR)
	@printf '%s\n' -DFUNCTIONAL \
	  "-v $(IHP_CELLS)/sg13g2_udp.v" "-v $(IHP_CELLS)/sg13g2_stdcell.v" \
	  "-v $(IHP_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
	  "-v $(IHP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
	  $(TRACE_IHP) $(BENCH_FILES) > $@

# ============================================================================
# Runs
# ============================================================================

# Every run is made again, since the case files are inputs too. A run that
# fails leaves its exit status for the comparison to judge, so that every
# run is reported.
$(TRACE_DIR)/%.trace: $(TRACE_DIR)/sky130.f $(TRACE_DIR)/ihp.f FORCE
	@rm -f $@
	@kit=$(firstword $(subst _, ,$*)); \
	test=$(lastword $(subst _, ,$*)); \
	start=$$(date +%s); \
	$(SIMULATOR) -f $(TRACE_DIR)/$$kit.f --top vdec_tb --top pixel_recorder -nospecify \
	  --cache $(TRACE_DIR)/cache_$* --threads $(TRACE_THREADS) \
	  +test=$$test +trace_file=$@ $(TRACE_PLUSARGS) > $(TRACE_DIR)/$*.log 2>&1 && status=0 || status=$$?; \
	echo $$status > $(TRACE_DIR)/$*.status; \
	echo "$*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	touch $@

# ============================================================================
# Register traces
# ============================================================================

REGS_RUNS      := $(foreach kit,$(KITS),$(foreach test,$(TRACE_TESTS),$(TRACE_DIR)/$(kit)_$(test).regs))

# Every run is compared, and the target fails after the last one if any
# differs or failed on its own.
regtrace: $(REGS_RUNS)
	@{ status=0; \
	  for test in $(TRACE_TESTS); do \
	    python3 scripts/compare_registers.py $(TRACE_DIR)/sky130_$$test.regs $(TRACE_DIR)/ihp_$$test.regs \
	      --name $$test --logs $(TRACE_DIR)/sky130_$$test.regs.log $(TRACE_DIR)/ihp_$$test.regs.log \
	      --status $(TRACE_DIR)/sky130_$$test.regs.status $(TRACE_DIR)/ihp_$$test.regs.status || status=1; \
	  done; \
	  exit $$status; } | tee $(TRACE_DIR)/compare_registers.txt

# The stem is the kit and the run, and a run name may hold an underscore
# (core_reset), so only the first word names the kit.
$(TRACE_DIR)/%.regs: $(TRACE_DIR)/sky130.f $(TRACE_DIR)/ihp.f FORCE
	@rm -f $@
	@kit=$(firstword $(subst _, ,$*)); \
	test=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	start=$$(date +%s); \
	$(SIMULATOR) -f $(TRACE_DIR)/$$kit.f scripts/register_recorder.sv --top vdec_tb --top register_recorder \
	  -nospecify --cache $(TRACE_DIR)/cache_regs_$* --threads $(TRACE_THREADS) --build-threads $(TRACE_THREADS) \
	  +test=$$test +trace_file=$@ $(TRACE_PLUSARGS) > $(TRACE_DIR)/$*.regs.log 2>&1 && status=0 || status=$$?; \
	echo $$status > $(TRACE_DIR)/$*.regs.status; \
	echo "$*: register run exit $$status after $$(( $$(date +%s) - start )) s"; \
	touch $@

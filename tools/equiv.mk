# ----------------------------------------------------------------------------
# equiv.mk : equivalence of a sky130 netlist against the RTL
# ----------------------------------------------------------------------------
#
# EQUIV_NETLIST=build/synth/vdec.v make -f tools/equiv.mk equiv

include tools/tools.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c

# ============================================================================
# Inputs
# ============================================================================

EQUIV_TOP     := vdec
EQUIV_NETLIST ?= build/synth/vdec.v
NETLIST_DIR   := $(patsubst %/,%,$(dir $(EQUIV_NETLIST)))
EQUIV_NAME    ?= $(notdir $(NETLIST_DIR))

# stages and hints of the synthesis run behind the netlist
EQUIV_SYNTH   ?= $(if $(wildcard $(NETLIST_DIR)/stages),$(NETLIST_DIR),build/synth)
EQUIV_SCAN    ?= auto
EQUIV_WALL    ?= 900
EQUIV_RESETS  ?=
EQUIV_CLONED  ?=

EQUIV_DESIGN  ?= design.json
SOURCES       := $(shell python3 -c "import json; print(' '.join(json.load(open('$(EQUIV_DESIGN)'))['files']))")
CELL_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_CELL     := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB      := build/views/$(SRAM_CELL)_TT_1p8V_25C.lib

# eqcheck refuses a path through a symbolic link, and build/ is one.
RUN_DIR        = $(shell realpath -m build)/equiv/$(EQUIV_NAME)

.PHONY: equiv
equiv:
	@test -f $(EQUIV_NETLIST) || { echo "equiv: no netlist $(EQUIV_NETLIST)"; exit 1; }
	@test -d $(EQUIV_SYNTH)/stages || { echo "equiv: no stages in $(EQUIV_SYNTH)"; exit 1; }
	@test -f $(SRAM_LIB) || { echo "equiv: no SRAM view $(SRAM_LIB)"; exit 1; }
	rm -rf $(RUN_DIR)
	mkdir -p $(RUN_DIR)/in

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A placed database is written out as Verilog first.
	if [[ $(EQUIV_NETLIST) == *.odb ]]; then \
	  echo "read_db $(abspath $(EQUIV_NETLIST))" > $(RUN_DIR)/write_netlist.tcl; \
	  echo "write_verilog $(RUN_DIR)/placed.v" >> $(RUN_DIR)/write_netlist.tcl; \
	  $(LAYOUT) $(RUN_DIR)/write_netlist.tcl > $(RUN_DIR)/write_netlist.log 2>&1; \
	  netlist=$(RUN_DIR)/placed.v; \
	else \
	  netlist=$(EQUIV_NETLIST); \
	fi; \
	cp -r $(EQUIV_SYNTH)/stages $(RUN_DIR)/in/stages; \
	if [[ -d $(EQUIV_SYNTH)/hints ]]; then cp -r $(EQUIV_SYNTH)/hints $(RUN_DIR)/in/hints; fi; \
	python3 tools/equiv_job.py --netlist $$netlist --run $(RUN_DIR) --top $(EQUIV_TOP) \
	  --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	  --clock core_clk --clock fabric_clk \
	  --constant scan_en --constant scan_mode \
	  --scan $(EQUIV_SCAN) --wall $(EQUIV_WALL) --threads $(THREADS) $(addprefix --reset ,$(EQUIV_RESETS)) $(if $(EQUIV_CLONED),--cloned-gates)

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

	remove=""; \
	if grep -qx yes $(RUN_DIR)/scan; then remove="--remove-port scan_out"; fi; \
	$(SYNTH_REF) --top $(EQUIV_TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) \
	  --blackbox $(SRAM_CELL) $$remove \
	  -o $(RUN_DIR)/in/ref.v --findings $(RUN_DIR)/in/ref.found \
	  $(SOURCES) > $(RUN_DIR)/ref.log 2>&1

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

# Only exit 0 is a proof. A time-out or exit 2 gives no answer and fails.
	start=$$(date +%s); \
	cd $(RUN_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1 && status=0 || status=$$?; \
	echo "equiv: $(EQUIV_NETLIST) exit $$status after $$(( $$(date +%s) - start )) s" | tee $(RUN_DIR)/result; \
	grep -h 'Verdict' $(RUN_DIR)/eqcheck.out || true; \
	exit $$status

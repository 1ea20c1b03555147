# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of the vdec block
# ----------------------------------------------------------------------------

include tools/tools.mk
include model/cases.mk

PYTHON   ?= python3
BUILD    := build
STAMP    := $(BUILD)/stamps
LANES    ?= 4
SIGNOFF  := signoff run signoff/vdec.toml

# the layout stages read these two
FLOW     ?= $(BUILD)/flow
export FLOW_BUILD := $(abspath $(FLOW))
export NETLIST    := $(abspath $(BUILD)/synth/vdec.v)
export SRAM_VIEWS := $(abspath $(BUILD)/views)

.PHONY: all views synth synth-ihp place placed-timing floorplan-check early function \
        cases-check unit equiv equiv-placed ihp-timing trace trace-final scan-shift xcheck route picture ci signoff handoff clean FORCE \
        eco-src eco-synth eco-synth-ihp eco eco-function eco-early eco-signoff eco-checks eco-ihp-timing eco-trace \
        eco-routed-checks eco-handoff eco-picture eco-equiv eco-equiv-routed eco-frozen eco-frozen-check signoff-1.0 \
        lp-src lp-synth lp-eco lp-frozen lp-frozen-check lp-function lp-equiv lp-equiv-routed lp-early \
        irq-src irq-synth irq-synth-ihp irq-function irq-unit irq irq-checks irq-list irq-equiv-routed irq-clock \
        irq-handoff irq-hops irq-routed-checks irq-picture irq-signoff signoff-1.4 irq-ihp-timing irq-trace irq-regtrace irq-regtrace-bad \
        irq-equiv release-checks \
        lp-unit lp-ihp-tree lp-trace lp-routed-checks lp-handoff lp-picture lp-signoff signoff-1.1 \
        f90-src f90-synth f90-place f90-route f90-function f90-early f90-placed-timing f90-equiv-routed f90-flow-timing \
        f90-tree f90-gate-enables f90-trace f90-routed-checks f90-handoff f90-picture f90-signoff signoff-1.2 signoff-1.3 \
        sp-plan sp-base sp-reach sp-list sp-list-check sp-moved-nets sp-routed-checks sp-scan-checks sp-equiv-routed sp-early sp-trace \
        sp-handoff sp-picture sp-signoff sp-trial sp-trial-checks sp-trial-equiv sp-trial-signoff \
        clock-slack routed-checks layout-figures floorplan-check-final scan-shift-final \
        pwr-src pwr-synth pwr-synth-ihp pwr-place pwr-cts pwr-route pwr-early pwr-function pwr-tree pwr-floorplan-check pwr-scan-shift pwr-reach measure irq-measure pwr-measure \
        pwr-unit pwr-unit-counters pwr-ihp-timing pwr-trace pwr-regtrace pwr-regtrace-bad pwr-equiv pwr-equiv-routed pwr-tree-check \
        pwr-handoff pwr-gate-enables pwr-banks pwr-routed-checks pwr-signoff signoff-1.5 pwr-picture pwr-list pwr-list-check \
        signoff-1.6 signoff-1.7 gating-figures pwr-reset-uses pwr-reset-uses-final pwr-reset-uses-bad pwr-lanes
.DELETE_ON_ERROR:

all: place

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs changes, so a
# stage reruns on new content and never on a new date alone.
define content_stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ============================================================================
# Sources
# ============================================================================

RTL_COMMON := rtl/sync_2ff.sv rtl/reset_sync.sv $(sort $(wildcard rtl/vdec*.sv))
RTL_SKY130 := $(RTL_COMMON) $(wildcard rtl/sky130/*.sv)
RTL_IHP    := $(RTL_COMMON) $(wildcard rtl/ihp/*.sv)
SDC        := constraints/vdec_func.sdc constraints/vdec_shift.sdc

SRAM       := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS      := $(BUILD)/views/$(SRAM).lef $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

# ============================================================================
# SRAM run-time views
# ============================================================================

$(eval $(call content_stamp,$(STAMP)/views,scripts/sram_views.py))

$(VIEWS) &: $(STAMP)/views
	$(PYTHON) scripts/sram_views.py $(BUILD)/views

views: $(VIEWS)

# ============================================================================
# Synthesis
# ============================================================================

$(eval $(call content_stamp,$(STAMP)/synth,$(RTL_SKY130) $(SYNTH_SCRIPT) $(SDC) scripts/sram_views.py))

$(BUILD)/synth/vdec.v: $(STAMP)/synth $(VIEWS)
	$(SYNTHESIS) $(SYNTH_SCRIPT) sky130 $(BUILD)/synth $(LANES) > $(BUILD)/synth.log 2>&1 \
	  || { tail -40 $(BUILD)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(BUILD)/synth.log

synth: $(BUILD)/synth/vdec.v

$(eval $(call content_stamp,$(STAMP)/synth_ihp,$(RTL_IHP) $(SYNTH_SCRIPT) $(SDC)))

$(BUILD)/synth_ihp/vdec.v: $(STAMP)/synth_ihp
	$(SYNTHESIS) $(SYNTH_SCRIPT) ihp $(BUILD)/synth_ihp $(LANES) > $(BUILD)/synth_ihp.log 2>&1 \
	  || { tail -40 $(BUILD)/synth_ihp.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(BUILD)/synth_ihp.log

synth-ihp: $(BUILD)/synth_ihp/vdec.v

# ============================================================================
# Layout through placement
# ============================================================================

FLOW_COMMON := flow/settings.tcl flow/stage.tcl $(wildcard $(LAYOUT_HOOKS)) $(VIEWS)
FLOW_STAGES := 1_floorplan 2_pins 3_power 4_scan_swap 5_place 6_scan_stitch 7_detail

# stage_rule STAGE, PREVIOUS OUTPUT: one layout stage and its content stamp
define stage_rule
$(eval $(call content_stamp,$(FLOW)/stamps/$(1),flow/$(1).tcl $(FLOW_COMMON) $(2)))
$(FLOW)/$(1)/vdec.odb: $(FLOW)/stamps/$(1)
	@mkdir -p $(FLOW)/$(1)
	$(LAYOUT) -log $(FLOW)/$(1)/log.txt flow/$(1).tcl > /dev/null \
	  || { tail -40 $(FLOW)/$(1)/log.txt; exit 1; }
endef

$(eval $(call stage_rule,1_floorplan,$(BUILD)/synth/vdec.v $(SDC)))
$(eval $(call stage_rule,2_pins,$(FLOW)/1_floorplan/vdec.odb))
$(eval $(call stage_rule,3_power,$(FLOW)/2_pins/vdec.odb))
$(eval $(call stage_rule,4_scan_swap,$(FLOW)/3_power/vdec.odb))
$(eval $(call stage_rule,5_place,$(FLOW)/4_scan_swap/vdec.odb $(SDC)))
$(eval $(call stage_rule,6_scan_stitch,$(FLOW)/5_place/vdec.odb))
$(eval $(call stage_rule,7_detail,$(FLOW)/6_scan_stitch/vdec.odb $(SDC)))

place: $(FLOW)/7_detail/vdec.odb

# clock trees, routing, finish and the scripted ECO round, which writes the
# final views into $(FLOW)/final
BACK_COMMON := $(FLOW_COMMON) flow/scenes.tcl flow/stream_gds.py
define back_rule
$(eval $(call content_stamp,$(FLOW)/stamps/$(1),flow/$(1).tcl $(BACK_COMMON) $(2)))
$(FLOW)/$(1)/vdec.odb: $(FLOW)/stamps/$(1)
	@mkdir -p $(FLOW)/$(1)
	$(LAYOUT) -log $(FLOW)/$(1)/log.txt flow/$(1).tcl > /dev/null \
	  || { tail -40 $(FLOW)/$(1)/log.txt; exit 1; }
endef

$(eval $(call back_rule,8_cts,$(FLOW)/7_detail/vdec.odb $(SDC)))
$(eval $(call back_rule,9_route,$(FLOW)/8_cts/vdec.odb))
$(eval $(call back_rule,10_finish,$(FLOW)/9_route/vdec.odb))
$(eval $(call back_rule,11_eco,$(FLOW)/10_finish/vdec.odb))

route: $(FLOW)/11_eco/vdec.odb

# placed timing in both modes at the slow and fast corners
$(FLOW)/reports/timing.done: $(FLOW)/7_detail/vdec.odb flow/report_timing.tcl $(SDC)
	@mkdir -p $(FLOW)/reports
	$(LAYOUT) -log $(FLOW)/reports/timing.log flow/report_timing.tcl > /dev/null
	@touch $@

placed-timing: $(FLOW)/reports/timing.done

# ============================================================================
# Checks of the placed design
# ============================================================================

floorplan-check: $(FLOW)/7_detail/vdec.odb
	$(LAYOUT) -log $(FLOW)/check_floorplan.log scripts/check_floorplan.tcl

early: $(FLOW)/7_detail/vdec.odb
	$(SIGNOFF) --early $(FLOW)/7_detail/vdec.def

function: $(VIEWS)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# The committed cases must equal what the generator writes now.
cases-check:
	rm -rf $(BUILD)/cases
	$(PYTHON) model/gen_cases.py $(BUILD)/cases > /dev/null
	diff -r -q -x README.rst tests/cases $(BUILD)/cases

# ============================================================================
# Unit testbenches
# ============================================================================

# Each bench of tests/unit runs in its own folder under build/unit, and every
# bench is run even after one fails.
unit:
	$(MAKE) -f tools/unit.mk -k unit

# ============================================================================
# Equivalence, IHP reference and trace comparison
# ============================================================================

equiv: $(BUILD)/synth/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(BUILD)/synth/vdec.v $(MAKE) -f tools/equiv.mk equiv

equiv-placed: $(FLOW)/7_detail/vdec.odb $(VIEWS)
	EQUIV_NETLIST=$(FLOW)/7_detail/vdec.odb $(MAKE) -f tools/equiv.mk equiv

ihp-timing: $(BUILD)/synth_ihp/vdec.v
	$(LAYOUT) -log $(BUILD)/synth_ihp/timing.log scripts/ihp_timing.tcl > /dev/null \
	  || { grep 'ihp timing' $(BUILD)/synth_ihp/timing.log; exit 1; }
	@grep 'ihp timing: PASS' $(BUILD)/synth_ihp/timing.log

trace: $(BUILD)/synth/vdec.v $(BUILD)/synth_ihp/vdec.v
	$(MAKE) -f tools/sim.mk -j 4 trace

# the routed netlist that is handed over, with scan held off by the bench
trace-final: $(FLOW)/11_eco/vdec.odb $(BUILD)/synth_ihp/vdec.v
	TRACE_SKY130=$(FLOW)/final/vdec.v TRACE_DIR=$(BUILD)/trace_final \
	  $(MAKE) -f tools/sim.mk -j 4 trace

# ============================================================================
# Project checks by simulation
# ============================================================================

scan-shift: $(FLOW)/7_detail/vdec.odb
	$(PYTHON) scripts/scan_shift.py --db $< --chains $(FLOW)/6_scan_stitch.chains

xcheck:
	$(PYTHON) scripts/xcheck.py

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash scripts/check_all.sh

# The checks that need a routed or ECO database of a release rebuild that
# database from the 1.0 layout on, which takes about an hour, so they run
# before each release and not on every landing.
release-checks:
	bash scripts/release_checks.sh

# ============================================================================
# Sign-off
# ============================================================================

# the README's picture of the routed design
picture: $(FLOW)/11_eco/vdec.odb
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=11_eco PICTURE_WIDTH=900 \
	  PICTURE_FILE=$(abspath doc/images/layout.png) openroad -exit -no_splash flow/picture.tcl

# Every level from a clean checkout to GDS, then the sign-off command and the
# project's own checks.
# The project's checks of the routed design read the sign-off run's
# parasitics and the final netlist, so they follow it.
SIGNOFF_OUT := $(BUILD)/signoff/vdec

# The newest release is signed off after the databases that it starts from
# and is checked against are built: the 1.0 layout (outline and pins), the
# 1.1 IHP reference and the 1.2 layout. Each earlier release keeps a target
# that signs it off with its own checks.
signoff: signoff-1.7

# Release 1.7 needs the 1.0 layout, whose floorplan, pins and abstract it
# keeps, and the 1.5 tree's synthesis and IHP reference, but none of the ECO
# and metal-only stages of releases 1.1 to 1.5.
signoff-1.7:
	$(MAKE) route irq-synth-ihp
	$(MAKE) FIX=1 pwr-signoff

signoff-1.6:
	$(MAKE) route eco eco-synth-ihp lp-eco sp-base irq irq-synth-ihp
	$(MAKE) pwr-signoff

signoff-1.5:
	$(MAKE) route eco eco-synth-ihp lp-eco
	$(MAKE) irq-signoff

signoff-1.4: sp-signoff

signoff-1.3: f90-signoff

signoff-1.2: lp-signoff

signoff-1.1: eco-signoff

signoff-1.0: route $(VIEWS)
	$(SIGNOFF) --out $(SIGNOFF_OUT); status=$$?; \
	  $(MAKE) -k routed-checks floorplan-check xcheck equiv-placed ihp-timing trace trace-final handoff || status=1; \
	  exit $$status

routed-checks: layout-figures clock-slack floorplan-check-final scan-shift-final

layout-figures: $(FLOW)/11_eco/vdec.odb
	FIGURES_CORNER=ss FIGURES_LAYERS=1 FIGURES_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  $(LAYOUT) -log $(FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(FLOW)/figures_ss.log; exit 1; }
	FIGURES_CORNER=ff FIGURES_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  $(LAYOUT) -log $(FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(FLOW)/figures_ff.log; exit 1; }
	@cat $(FLOW)/figures/ss.txt $(FLOW)/figures/ff.txt

# setup and recovery slack of each clock, with the sign-off run's parasitics
clock-slack: $(FLOW)/11_eco/vdec.odb
	FIGURES_CORNER=ss FIGURES_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	  $(LAYOUT) -log $(FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(FLOW)/slack_ss.log; exit 1; }
	@cat $(FLOW)/figures/ss.slack.txt

floorplan-check-final: $(FLOW)/11_eco/vdec.odb
	CHECK_LAYOUT=$(FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl

scan-shift-final: $(FLOW)/11_eco/vdec.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(FLOW)/final/vdec.v \
	  --chains $(FLOW)/6_scan_stitch.chains --out $(BUILD)/sim_checks/scan_final

# ============================================================================
# Hand-off views
# ============================================================================

# Each view set of the final database is written by a run of its own, so
# that a timing model sees one corner only. The checks then read every view
# back and compare each model with the routed block at its corner.
HANDOFF       := $(BUILD)/handoff
HANDOFF_STAGE := 11_eco
HANDOFF_FILES := $(addprefix $(HANDOFF)/vdec,.gds .lef .v .pg.v _func.sdc _shift.sdc \
                   _ss_100C_1v60.lib _ff_n40C_1v95.lib _ss_100C_1v60.spef _ff_n40C_1v95.spef)

$(HANDOFF_FILES) &: $(FLOW)/$(HANDOFF_STAGE)/vdec.odb flow/12_handoff.tcl scripts/derate_model.py \
                    $(FLOW_COMMON) $(SDC)
	@mkdir -p $(HANDOFF)/run
	@for view in abstract func shift ss ff; do \
	  HANDOFF_VIEW=$$view HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    FLOW_BUILD=$(abspath $(FLOW)) HANDOFF_STAGE=$(HANDOFF_STAGE) \
	    $(LAYOUT) -log $(HANDOFF)/run/$$view.log flow/12_handoff.tcl > /dev/null \
	    || { tail -40 $(HANDOFF)/run/$$view.log; exit 1; }; \
	  grep '^handoff:' $(HANDOFF)/run/$$view.log; \
	done

$(HANDOFF)/check/done: $(HANDOFF_FILES) scripts/check_handoff.tcl $(FLOW_COMMON)
	@rm -f $@
	@status=0; \
	for step in abstract block-ss model-ss block-ff model-ff netlist-func netlist-shift; do \
	  CHECK_STEP=$$step HANDOFF_DIR=$(abspath $(HANDOFF)) \
	    FLOW_BUILD=$(abspath $(FLOW)) HANDOFF_STAGE=$(HANDOFF_STAGE) \
	    $(LAYOUT) -log $(HANDOFF)/run/check-$$step.log scripts/check_handoff.tcl > /dev/null \
	    || status=1; \
	  grep '^check_handoff:' $(HANDOFF)/run/check-$$step.log || status=1; \
	done; \
	exit $$status
	@touch $@

handoff: $(HANDOFF)/check/done

# ============================================================================
# Release 1.1: stream restart as an ECO on the release 1.0 layout
# ============================================================================

# The released RTL and testbench stay as they are. The patch is applied to a
# copy, which is synthesized and brought into the routed 1.0 database.
ECO          := $(BUILD)/eco
RELEASE_FLOW := $(BUILD)/flow
ECO_SRC      := $(ECO)/src
ECO_SYNTH    := $(ECO)/synth
ECO_FLOW     := $(ECO)/flow
ECO_RTL_PATCH := eco/restart_rtl.patch
ECO_TB_PATCH  := eco/restart_tb.patch
ECO_SIGNOFF  := signoff run signoff/vdec_eco.toml
ECO_OUT      := $(BUILD)/signoff/vdec_eco
ECO_SDC      := SDC_FUNC=$(abspath $(ECO_SRC)/constraints/vdec_func.sdc) \
                SDC_SHIFT=$(abspath $(ECO_SRC)/constraints/vdec_shift.sdc)
BENCH_SOURCES := $(wildcard tb/*.sv tb/*.f tb/models/*.v)

$(eval $(call content_stamp,$(STAMP)/eco_src,$(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(RTL_SKY130) $(wildcard rtl/ihp/*.sv) $(BENCH_SOURCES) $(SDC)))

$(ECO_SRC)/applied: $(STAMP)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	patch -p1 -s -d $(ECO_SRC) < $(ECO_TB_PATCH)
	@touch $@

eco-src: $(ECO_SRC)/applied

# The released RTL is synthesized again to record its operator choices,
# and must give the released netlist byte for byte.
$(eval $(call content_stamp,$(STAMP)/eco_synth_ref,$(BUILD)/synth/vdec.v $(SYNTH_ECO)))

$(ECO)/synth_ref/vdec.v: $(STAMP)/eco_synth_ref
	$(SYNTHESIS) $(SYNTH_ECO) sky130 $(ECO)/synth_ref . $(LANES) $(ECO)/synth_ref/choices.txt \
	  > $(ECO)/synth_ref.log 2>&1 || { tail -40 $(ECO)/synth_ref.log; exit 1; }
	cmp $@ $(BUILD)/synth/vdec.v

$(eval $(call content_stamp,$(STAMP)/eco_synth,$(ECO_RTL_PATCH) $(RTL_SKY130) $(SYNTH_ECO) $(SDC)))

$(ECO_SYNTH)/vdec.v: $(STAMP)/eco_synth $(ECO_SRC)/applied $(ECO)/synth_ref/vdec.v
	$(SYNTHESIS) $(SYNTH_ECO) sky130 $(ECO_SYNTH) $(ECO_SRC) $(LANES) $(ECO_SYNTH)/choices.txt \
	  $(ECO)/synth_ref/choices.txt > $(ECO)/synth.log 2>&1 || { tail -40 $(ECO)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO)/synth.log

eco-synth: $(ECO_SYNTH)/vdec.v

$(ECO)/synth_ihp/vdec.v: $(STAMP)/eco_synth $(ECO_SRC)/applied
	$(SYNTHESIS) $(SYNTH_ECO) ihp $(ECO)/synth_ihp $(ECO_SRC) $(LANES) $(ECO)/synth_ihp/choices.txt \
	  > $(ECO)/synth_ihp.log 2>&1 || { tail -40 $(ECO)/synth_ihp.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO)/synth_ihp.log

eco-synth-ihp: $(ECO)/synth_ihp/vdec.v

# patch commands from the new netlist against the routed 1.0 netlist
LIB_SS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# the final views that stage 11 writes beside its database
$(RELEASE_FLOW)/final/vdec.v $(RELEASE_FLOW)/final/vdec.def: $(RELEASE_FLOW)/11_eco/vdec.odb
	@test -f $@ || { echo "no $@ after stage 11"; exit 1; }

# The proofs take minutes, so the patch is made again only when the content
# of its inputs changes.
$(eval $(call content_stamp,$(ECO_FLOW)/stamps/patch,$(ECO_SYNTH)/vdec.v scripts/eco_patch.py $(RELEASE_FLOW)/final/vdec.v $(RELEASE_FLOW)/final/vdec.def))

$(ECO_FLOW)/patch/patch.tcl: $(ECO_FLOW)/stamps/patch
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py --netlist $(ECO_SYNTH)/vdec.v --layout $(RELEASE_FLOW)/final/vdec.v \
	  --def $(RELEASE_FLOW)/final/vdec.def --chains $(RELEASE_FLOW)/6_scan_stitch.chains --liberty $(LIB_SS) \
	  --tcl $@ --chains-out $(ECO_FLOW)/chains --report $(@D)/report.txt

ECO_SDC_FILES := $(ECO_SRC)/constraints/vdec_func.sdc $(ECO_SRC)/constraints/vdec_shift.sdc

$(ECO_SDC_FILES): $(ECO_SRC)/applied

$(eval $(call content_stamp,$(ECO_FLOW)/stamps/eco_restart,flow/eco_restart.tcl $(BACK_COMMON) $(ECO_FLOW)/patch/patch.tcl $(ECO_SDC_FILES) $(RELEASE_FLOW)/11_eco/vdec.odb))

$(ECO_FLOW)/eco_restart/vdec.odb: $(ECO_FLOW)/stamps/eco_restart
	@mkdir -p $(ECO_FLOW)/eco_0_start $(ECO_FLOW)/eco_restart
	cp $(RELEASE_FLOW)/11_eco/vdec.odb $(ECO_FLOW)/eco_0_start/vdec.odb
	FLOW_BUILD=$(abspath $(ECO_FLOW)) NETLIST=$(abspath $(ECO_SYNTH)/vdec.v) $(ECO_SDC) \
	  $(LAYOUT) -log $(ECO_FLOW)/eco_restart/log.txt flow/eco_restart.tcl > /dev/null \
	  || { tail -40 $(ECO_FLOW)/eco_restart/log.txt; exit 1; }

eco: $(ECO_FLOW)/eco_restart/vdec.odb

# The frozen table lists the start cells that the ECO removed. The committed
# table must equal the one that the last ECO run gives.
ECO_FROZEN := signoff/vdec_eco.frozen.toml

FROZEN_ARGS := --start build/flow/final/vdec.def --final $(ECO_FLOW)/final/vdec.def

eco-frozen: $(ECO_FLOW)/eco_restart/vdec.odb scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN_ARGS) --out $(ECO_FROZEN)

eco-frozen-check: $(ECO_FLOW)/eco_restart/vdec.odb scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(FROZEN_ARGS) --out $(ECO_FLOW)/frozen.toml
	cmp $(ECO_FLOW)/frozen.toml $(ECO_FROZEN) || { echo "eco-frozen-check: FAIL, $(ECO_FROZEN) differs from this ECO run"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the ECO
# ----------------------------------------------------------------------------

# checks of the released patches, cut to lock,design,bench in CI
RELEASED_FUNCTION ?= lock,design,bench,coverage,mutants

eco-function: $(VIEWS) $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --only $(RELEASED_FUNCTION) --out $(BUILD)/signoff-eco-function

# proofs of the ECO's synthesized and routed netlists against the patched RTL
eco-equiv: $(ECO_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(ECO_SYNTH)/vdec.v EQUIV_DESIGN=eco/design.json EQUIV_NAME=eco_synth \
	  $(MAKE) -f tools/equiv.mk equiv

eco-equiv-routed: $(ECO_FLOW)/eco_restart/vdec.odb $(VIEWS)
	EQUIV_NETLIST=$(ECO_FLOW)/eco_restart/vdec.odb EQUIV_SYNTH=$(ECO_SYNTH) EQUIV_DESIGN=eco/design.json \
	  EQUIV_NAME=eco_routed $(MAKE) -f tools/equiv.mk equiv

# on the patched layout, since scan is added in the layout and the
# constraints of its ports match nothing in the synthesized netlist
eco-early: $(ECO_FLOW)/eco_restart/vdec.odb $(VIEWS)
	$(ECO_SIGNOFF) --early $(ECO_FLOW)/eco_restart/vdec.def --out $(BUILD)/signoff-eco-early

eco-ihp-timing: $(ECO)/synth_ihp/vdec.v
	IHP_NETLIST=$(ECO)/synth_ihp/vdec.v IHP_REPORTS=$(ECO)/synth_ihp/reports \
	  $(LAYOUT) -log $(ECO)/synth_ihp/timing.log scripts/ihp_timing.tcl > /dev/null \
	  || { grep 'ihp timing' $(ECO)/synth_ihp/timing.log; exit 1; }
	@grep 'ihp timing: PASS' $(ECO)/synth_ihp/timing.log

ECO_BENCH := $(addprefix $(ECO_SRC)/,$(filter %.sv %.v,$(shell cat tb/bench.f)))

eco-trace: $(ECO)/synth_ihp/vdec.v $(ECO_FLOW)/eco_restart/vdec.odb
	TRACE_SKY130=$(ECO_FLOW)/final/vdec.v TRACE_IHP=$(ECO)/synth_ihp/vdec.v TRACE_DIR=$(ECO)/trace \
	  TRACE_BENCH="$(ECO_BENCH)" TRACE_TESTS="workload lost restart" \
	  $(MAKE) -f tools/sim.mk -j 6 trace

ECO_OUT_SPEF := $(ECO_OUT)/parasitics

eco-routed-checks: $(ECO_FLOW)/eco_restart/vdec.odb
	FLOW_BUILD=$(abspath $(ECO_FLOW)) FIGURES_STAGE=eco_restart FIGURES_CORNER=ss FIGURES_LAYERS=1 \
	  FIGURES_SPEF_DIR=$(ECO_OUT_SPEF) $(ECO_SDC) $(LAYOUT) -log $(ECO_FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(ECO_FLOW)/figures_ss.log; exit 1; }
	FLOW_BUILD=$(abspath $(ECO_FLOW)) FIGURES_STAGE=eco_restart FIGURES_CORNER=ff \
	  FIGURES_SPEF_DIR=$(ECO_OUT_SPEF) $(ECO_SDC) $(LAYOUT) -log $(ECO_FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(ECO_FLOW)/figures_ff.log; exit 1; }
	@cat $(ECO_FLOW)/figures/ss.txt $(ECO_FLOW)/figures/ff.txt
	FLOW_BUILD=$(abspath $(ECO_FLOW)) FIGURES_STAGE=eco_restart FIGURES_CORNER=ss \
	  FIGURES_SPEF_DIR=$(ECO_OUT_SPEF) $(ECO_SDC) $(LAYOUT) -log $(ECO_FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(ECO_FLOW)/slack_ss.log; exit 1; }
	@cat $(ECO_FLOW)/figures/ss.slack.txt
	FLOW_BUILD=$(abspath $(ECO_FLOW)) CHECK_LAYOUT=$(ECO_FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(ECO_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_FLOW)/final/vdec.v \
	  --chains $(ECO_FLOW)/chains --out $(BUILD)/sim_checks/scan_eco

# the hand-off views of release 1.1
ECO_HANDOFF := $(ECO)/handoff

eco-handoff: $(ECO_FLOW)/eco_restart/vdec.odb
	$(ECO_SDC) $(MAKE) handoff FLOW=$(ECO_FLOW) HANDOFF=$(ECO_HANDOFF) HANDOFF_STAGE=eco_restart

eco-picture: $(ECO_FLOW)/eco_restart/vdec.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(ECO_FLOW)) PICTURE_STAGE=eco_restart PICTURE_WIDTH=900 \
	  PICTURE_FILE=$(abspath doc/images/layout.png) openroad -exit -no_splash flow/picture.tcl

eco-signoff: eco $(VIEWS) $(ECO_SRC)/applied
	$(ECO_SIGNOFF) --out $(ECO_OUT); status=$$?; \
	  $(MAKE) -k eco-frozen-check eco-routed-checks eco-equiv-routed eco-ihp-timing eco-trace eco-handoff || status=1; \
	  exit $$status

# ============================================================================
# Release 1.2: SRAM clock gating as a power ECO on the release 1.1 layout
# ============================================================================

# The 1.1 patches stay as released. The gating patch is applied after them to
# a copy, and the ECO stage brings its gates and ties into the routed 1.1
# database by its own commands.
LP           := $(BUILD)/lp
LP_SRC       := $(LP)/src
LP_SYNTH     := $(LP)/synth
LP_FLOW      := $(LP)/flow
LP_RTL_PATCH := eco/gating_rtl.patch
LP_SIGNOFF   := signoff run signoff/vdec_lp.toml
LP_OUT       := $(BUILD)/signoff/vdec_lp
LP_SDC       := SDC_FUNC=$(abspath $(LP_SRC)/constraints/vdec_func.sdc) \
                SDC_SHIFT=$(abspath $(LP_SRC)/constraints/vdec_shift.sdc)

$(eval $(call content_stamp,$(STAMP)/lp_src,$(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(RTL_SKY130) $(wildcard rtl/ihp/*.sv) $(BENCH_SOURCES) $(SDC)))

$(LP_SRC)/applied: $(STAMP)/lp_src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb constraints $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < $(ECO_RTL_PATCH)
	patch -p1 -s -d $(LP_SRC) < $(ECO_TB_PATCH)
	patch -p1 -s -d $(LP_SRC) < $(LP_RTL_PATCH)
	@touch $@

lp-src: $(LP_SRC)/applied

# synthesis of the 1.2 tree, with the operators that release 1.1 chose
$(eval $(call content_stamp,$(STAMP)/lp_synth,$(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(RTL_SKY130) $(SYNTH_ECO) $(SDC)))

$(LP_SYNTH)/vdec.v: $(STAMP)/lp_synth $(LP_SRC)/applied $(ECO_SYNTH)/vdec.v
	$(SYNTHESIS) $(SYNTH_ECO) sky130 $(LP_SYNTH) $(LP_SRC) $(LANES) $(LP_SYNTH)/choices.txt \
	  $(ECO_SYNTH)/choices.txt > $(LP)/synth.log 2>&1 || { tail -40 $(LP)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(LP)/synth.log

lp-synth: $(LP_SYNTH)/vdec.v

# The stage starts from the routed 1.1 database and its own extraction.
LP_SDC_FILES := $(LP_SRC)/constraints/vdec_func.sdc $(LP_SRC)/constraints/vdec_shift.sdc

$(LP_SDC_FILES): $(LP_SRC)/applied

$(eval $(call content_stamp,$(LP_FLOW)/stamps/eco_gating,flow/eco_gating.tcl $(BACK_COMMON) $(LP_SDC_FILES) $(ECO_FLOW)/eco_restart/vdec.odb))

$(LP_FLOW)/eco_gating/vdec.odb: $(LP_FLOW)/stamps/eco_gating
	@mkdir -p $(LP_FLOW)/eco_0_start $(LP_FLOW)/eco_gating
	cp $(ECO_FLOW)/eco_restart/vdec.odb $(ECO_FLOW)/eco_restart/vdec.ss.spef $(ECO_FLOW)/eco_restart/vdec.ff.spef \
	  $(LP_FLOW)/eco_0_start/
	FLOW_BUILD=$(abspath $(LP_FLOW)) NETLIST=$(abspath $(LP_SYNTH)/vdec.v) $(LP_SDC) \
	  $(LAYOUT) -log $(LP_FLOW)/eco_gating/log.txt flow/eco_gating.tcl > /dev/null \
	  || { tail -40 $(LP_FLOW)/eco_gating/log.txt; exit 1; }

lp-eco: $(LP_FLOW)/eco_gating/vdec.odb

# The frozen table lists the 1.1 cells that the ECO removed. The committed
# table must equal the one that the last ECO run gives.
LP_FROZEN      := signoff/vdec_lp.frozen.toml
LP_FROZEN_ARGS := --release gating --start build/eco/flow/final/vdec.def --final $(LP_FLOW)/final/vdec.def

lp-frozen: $(LP_FLOW)/eco_gating/vdec.odb scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(LP_FROZEN_ARGS) --out $(LP_FROZEN)

lp-frozen-check: $(LP_FLOW)/eco_gating/vdec.odb scripts/frozen_except.py
	$(PYTHON) scripts/frozen_except.py $(LP_FROZEN_ARGS) --out $(LP_FLOW)/frozen.toml
	cmp $(LP_FLOW)/frozen.toml $(LP_FROZEN) || { echo "lp-frozen-check: FAIL, $(LP_FROZEN) differs from this ECO run"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the gating ECO
# ----------------------------------------------------------------------------

lp-function: $(VIEWS) $(LP_SRC)/applied
	$(LP_SIGNOFF) --only $(RELEASED_FUNCTION) --out $(BUILD)/signoff-lp-function

lp-equiv: $(LP_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(LP_SYNTH)/vdec.v EQUIV_DESIGN=eco/gating_design.json EQUIV_NAME=lp_synth \
	  $(MAKE) -f tools/equiv.mk equiv

lp-equiv-routed: $(LP_FLOW)/eco_gating/vdec.odb $(LP_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(LP_FLOW)/eco_gating/vdec.odb EQUIV_SYNTH=$(LP_SYNTH) EQUIV_DESIGN=eco/gating_design.json \
	  EQUIV_NAME=lp_routed $(MAKE) -f tools/equiv.mk equiv

lp-early: $(LP_FLOW)/eco_gating/vdec.odb $(VIEWS)
	$(LP_SIGNOFF) --early $(LP_FLOW)/eco_gating/vdec.def --out $(BUILD)/signoff-lp-early

# the gate's edges against the requests, in the wrapper alone
lp-unit: $(LP_SRC)/applied
	$(MAKE) -f tools/unit.mk sram_gating

# The IHP reference of release 1.1 stays the reference: the 1.2 tree may
# differ from the 1.1 tree in the sky130 wrappers alone.
lp-ihp-tree: $(LP_SRC)/applied $(ECO_SRC)/applied
	@diff -r -q -x applied -x sky130 $(ECO_SRC) $(LP_SRC) \
	  && echo "lp-ihp-tree: the 1.2 tree equals the 1.1 tree outside rtl/sky130" \
	  || { echo "lp-ihp-tree: FAIL, the 1.2 tree differs from the 1.1 tree outside rtl/sky130"; exit 1; }

lp-trace: $(ECO)/synth_ihp/vdec.v $(LP_FLOW)/eco_gating/vdec.odb
	TRACE_SKY130=$(LP_FLOW)/final/vdec.v TRACE_IHP=$(ECO)/synth_ihp/vdec.v TRACE_DIR=$(LP)/trace \
	  TRACE_BENCH="$(addprefix $(LP_SRC)/,$(filter %.sv %.v,$(shell cat tb/bench.f)))" \
	  TRACE_TESTS="workload lost restart" $(MAKE) -f tools/sim.mk -j 6 trace

LP_OUT_SPEF := $(LP_OUT)/parasitics

lp-routed-checks: $(LP_FLOW)/eco_gating/vdec.odb
	FLOW_BUILD=$(abspath $(LP_FLOW)) FIGURES_STAGE=eco_gating FIGURES_CORNER=ss FIGURES_LAYERS=1 \
	  FIGURES_SPEF_DIR=$(LP_OUT_SPEF) $(LP_SDC) $(LAYOUT) -log $(LP_FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(LP_FLOW)/figures_ss.log; exit 1; }
	FLOW_BUILD=$(abspath $(LP_FLOW)) FIGURES_STAGE=eco_gating FIGURES_CORNER=ff \
	  FIGURES_SPEF_DIR=$(LP_OUT_SPEF) $(LP_SDC) $(LAYOUT) -log $(LP_FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(LP_FLOW)/figures_ff.log; exit 1; }
	@cat $(LP_FLOW)/figures/ss.txt $(LP_FLOW)/figures/ff.txt
	FLOW_BUILD=$(abspath $(LP_FLOW)) FIGURES_STAGE=eco_gating FIGURES_CORNER=ss \
	  FIGURES_SPEF_DIR=$(LP_OUT_SPEF) $(LP_SDC) $(LAYOUT) -log $(LP_FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(LP_FLOW)/slack_ss.log; exit 1; }
	@cat $(LP_FLOW)/figures/ss.slack.txt
	FLOW_BUILD=$(abspath $(LP_FLOW)) CHECK_LAYOUT=$(LP_FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(LP_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(LP_FLOW)/final/vdec.v \
	  --chains $(ECO_FLOW)/chains --out $(BUILD)/sim_checks/scan_lp

# the hand-off views of release 1.2
lp-handoff: $(LP_FLOW)/eco_gating/vdec.odb
	$(LP_SDC) $(MAKE) handoff FLOW=$(LP_FLOW) HANDOFF=$(LP)/handoff HANDOFF_STAGE=eco_gating

lp-picture: $(LP_FLOW)/eco_gating/vdec.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(LP_FLOW)) PICTURE_STAGE=eco_gating PICTURE_WIDTH=900 \
	  PICTURE_FILE=$(abspath doc/images/layout.png) openroad -exit -no_splash flow/picture.tcl

# The stage takes nothing from the 1.2 synthesis, which the sign-off reads as
# its synthesized netlist, so it is built here.
lp-signoff: lp-eco $(LP_SYNTH)/vdec.v $(VIEWS) $(LP_SRC)/applied
	$(LP_SIGNOFF) --out $(LP_OUT); status=$$?; \
	  $(MAKE) -k lp-frozen-check lp-routed-checks lp-equiv-routed lp-ihp-tree lp-unit lp-trace lp-handoff || status=1; \
	  exit $$status

# ============================================================================
# Release 1.3: a 90 MHz speed grade, laid out afresh in the released outline
# ============================================================================

# The function is that of release 1.2: its tree, with both 1.1 patches and
# the gating patch, is copied, and its constraints are written again with
# the core clock and every one-period bound at the grade's period. The tree
# is synthesized afresh at that period and laid out by the main flow, with
# the die, rows, tracks, macro places and pins of the released layout.
F90           := $(BUILD)/f90
F90_SRC       := $(F90)/src
F90_SYNTH     := $(F90)/synth
F90_FLOW      := $(F90)/flow
F90_PERIOD    := 11.111
F90_SIGNOFF   := signoff run signoff/vdec_f90.toml
F90_OUT       := $(BUILD)/signoff/vdec_f90
F90_FLOORPLAN := $(F90)/released_floorplan.def
F90_SDC_FILES := $(F90_SRC)/constraints/vdec_func.sdc $(F90_SRC)/constraints/vdec_shift.sdc
F90_SDC       := SDC_FUNC=$(abspath $(F90_SRC)/constraints/vdec_func.sdc) \
                 SDC_SHIFT=$(abspath $(F90_SRC)/constraints/vdec_shift.sdc)
F90_ENV       := FLOW_BUILD=$(abspath $(F90_FLOW)) NETLIST=$(abspath $(F90_SYNTH)/vdec.v) $(F90_SDC) \
                 RELEASED_FLOORPLAN=$(abspath $(F90_FLOORPLAN))

$(eval $(call content_stamp,$(STAMP)/f90_src,scripts/grade_constraints.py $(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(RTL_SKY130) $(wildcard rtl/ihp/*.sv) $(BENCH_SOURCES) $(SDC)))

$(F90_SRC)/applied: $(STAMP)/f90_src $(LP_SRC)/applied
	rm -rf $(F90_SRC)
	mkdir -p $(F90_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(F90_SRC)/
	$(PYTHON) scripts/grade_constraints.py $(LP_SRC)/constraints $(F90_SRC)/constraints --period $(F90_PERIOD)
	@touch $@

f90-src: $(F90_SRC)/applied

$(F90_SDC_FILES): $(F90_SRC)/applied

# synthesis of the 1.2 tree at the grade's period, afresh
$(eval $(call content_stamp,$(STAMP)/f90_synth,scripts/grade_constraints.py $(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(RTL_SKY130) $(SYNTH_ECO) $(SDC)))

$(F90_SYNTH)/vdec.v: $(STAMP)/f90_synth $(F90_SRC)/applied $(VIEWS)
	$(SYNTHESIS) $(SYNTH_ECO) sky130 $(F90_SYNTH) $(F90_SRC) $(LANES) $(F90_SYNTH)/choices.txt \
	  > $(F90)/synth.log 2>&1 || { tail -40 $(F90)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(F90)/synth.log

f90-synth: $(F90_SYNTH)/vdec.v

# the floorplan of the released layout: die, rows, tracks, macros and pins
$(eval $(call content_stamp,$(STAMP)/f90_floorplan,scripts/released_floorplan.py $(RELEASE_FLOW)/final/vdec.def))

$(F90_FLOORPLAN): $(STAMP)/f90_floorplan
	$(PYTHON) scripts/released_floorplan.py --def $(RELEASE_FLOW)/final/vdec.def --out $@

# f90_stage_rule STAGE, SCRIPT, INPUTS: one layout stage of the grade
define f90_stage_rule
$(eval $(call content_stamp,$(F90_FLOW)/stamps/$(1),flow/$(2).tcl $(3)))
$(F90_FLOW)/$(1)/vdec.odb: $(F90_FLOW)/stamps/$(1)
	@mkdir -p $(F90_FLOW)/$(1)
	$(F90_ENV) $(LAYOUT) -log $(F90_FLOW)/$(1)/log.txt flow/$(2).tcl > /dev/null \
	  || { tail -40 $(F90_FLOW)/$(1)/log.txt; exit 1; }
endef

$(eval $(call f90_stage_rule,1_floorplan,1_floorplan_released,$(FLOW_COMMON) $(F90_SYNTH)/vdec.v $(F90_FLOORPLAN) $(F90_SDC_FILES)))
$(eval $(call f90_stage_rule,2_pins,2_pins_released,$(FLOW_COMMON) $(F90_FLOW)/1_floorplan/vdec.odb $(F90_FLOORPLAN)))
$(eval $(call f90_stage_rule,3_power,3_power,$(FLOW_COMMON) $(F90_FLOW)/2_pins/vdec.odb))
$(eval $(call f90_stage_rule,4_scan_swap,4_scan_swap,$(FLOW_COMMON) $(F90_FLOW)/3_power/vdec.odb))
$(eval $(call f90_stage_rule,5_place,5_place,$(FLOW_COMMON) $(F90_FLOW)/4_scan_swap/vdec.odb $(F90_SDC_FILES)))
$(eval $(call f90_stage_rule,6_scan_stitch,6_scan_stitch,$(FLOW_COMMON) $(F90_FLOW)/5_place/vdec.odb))
$(eval $(call f90_stage_rule,7_detail,7_detail,$(FLOW_COMMON) $(F90_FLOW)/6_scan_stitch/vdec.odb $(F90_SDC_FILES)))
$(eval $(call f90_stage_rule,8_cts,8_cts_grade,$(BACK_COMMON) $(F90_FLOW)/7_detail/vdec.odb $(F90_SDC_FILES)))
$(eval $(call f90_stage_rule,9_route,9_route,$(BACK_COMMON) $(F90_FLOW)/8_cts/vdec.odb))
$(eval $(call f90_stage_rule,10_finish,10_finish,$(BACK_COMMON) $(F90_FLOW)/9_route/vdec.odb))
$(eval $(call f90_stage_rule,11_eco,11_eco,$(BACK_COMMON) $(F90_FLOW)/10_finish/vdec.odb))

# The skew round works on the open extractor's parasitics, those that
# sign-off reads, of the routed design.
F90_RC := $(F90_FLOW)/11_eco/open_rc/ss_100C_1v60.spef $(F90_FLOW)/11_eco/open_rc/ff_n40C_1v95.spef

$(F90_RC) &: $(F90_FLOW)/11_eco/vdec.odb flow/extract_open.tcl
	$(F90_ENV) EXTRACT_STAGE=11_eco openroad -exit -no_splash -threads $(THREADS) \
	  -log $(F90_FLOW)/11_eco/open_rc.log flow/extract_open.tcl > /dev/null \
	  || { tail -20 $(F90_FLOW)/11_eco/open_rc.log; exit 1; }

$(eval $(call f90_stage_rule,12_skew,12_skew_grade,$(BACK_COMMON) $(F90_FLOW)/11_eco/vdec.odb $(F90_RC)))

F90_STAGE := 12_skew

f90-place: $(F90_FLOW)/7_detail/vdec.odb

f90-route: $(F90_FLOW)/$(F90_STAGE)/vdec.odb

# the flow's own timing of the final design, on the open extractor's
# parasitics
f90-flow-timing: $(F90_FLOW)/$(F90_STAGE)/vdec.odb flow/extract_open.tcl
	$(F90_ENV) EXTRACT_STAGE=$(F90_STAGE) openroad -exit -no_splash -threads $(THREADS) \
	  -log $(F90_FLOW)/$(F90_STAGE)/open_rc.log flow/extract_open.tcl > /dev/null \
	  || { tail -20 $(F90_FLOW)/$(F90_STAGE)/open_rc.log; exit 1; }
	$(F90_ENV) FIGURES_STAGE=$(F90_STAGE) FIGURES_CORNER=ss FIGURES_SPEF_DIR=$(abspath $(F90_FLOW)/$(F90_STAGE)/open_rc) \
	  $(LAYOUT) -log $(F90_FLOW)/flow_timing.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(F90_FLOW)/flow_timing.log; exit 1; }
	@cp $(F90_FLOW)/figures/ss.slack.txt $(F90_FLOW)/figures/flow_ss.slack.txt
	@cat $(F90_FLOW)/figures/flow_ss.slack.txt

# ----------------------------------------------------------------------------
# Checks of the grade
# ----------------------------------------------------------------------------

f90-function: $(VIEWS) $(F90_SRC)/applied
	$(F90_SIGNOFF) --only $(RELEASED_FUNCTION) --out $(BUILD)/signoff-f90-function

f90-early: $(F90_FLOW)/7_detail/vdec.odb $(VIEWS)
	$(F90_SIGNOFF) --early $(F90_FLOW)/7_detail/vdec.def --out $(BUILD)/signoff-f90-early

# placed timing at func ss by path group, before the clock tree, with the
# grade's go or no-go bars
F90_PLACED_BARS := pointer_loop=0.4 pix_ready=0 s_axis_tvalid=0 gate_enables=0

f90-placed-timing: $(F90_FLOW)/7_detail/vdec.odb flow/report_timing.tcl
	$(F90_ENV) TIMING_MODE=func TIMING_CORNER=ss \
	  $(LAYOUT) -log $(F90_FLOW)/7_detail/timing.log flow/report_timing.tcl > /dev/null \
	  || { tail -20 $(F90_FLOW)/7_detail/timing.log; exit 1; }
	@cat $(F90_FLOW)/7_detail/timing/func_ss.summary $(F90_FLOW)/7_detail/timing/func_ss.groups
	@$(PYTHON) scripts/placed_bars.py $(F90_FLOW)/7_detail/timing/func_ss.groups $(F90_PLACED_BARS)

f90-equiv-routed: $(F90_FLOW)/$(F90_STAGE)/vdec.odb $(F90_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(F90_FLOW)/$(F90_STAGE)/vdec.odb EQUIV_SYNTH=$(F90_SYNTH) EQUIV_DESIGN=signoff/vdec_f90.design.json \
	  EQUIV_NAME=f90_routed $(MAKE) -f tools/equiv.mk equiv

# The grade's RTL and bench must be those of release 1.2, so that the 1.1
# IHP reference stays the reference; only the constraints differ.
f90-tree: $(F90_SRC)/applied $(LP_SRC)/applied
	@diff -r -q $(LP_SRC)/rtl $(F90_SRC)/rtl && diff -r -q $(LP_SRC)/tb $(F90_SRC)/tb \
	  && echo "f90-tree: the 1.3 RTL and bench equal those of 1.2" \
	  || { echo "f90-tree: FAIL, the 1.3 RTL or bench differs from 1.2"; exit 1; }

# pix_ready reaches no clock gate, and s_axis_tvalid only the listener's
GATE_ENABLES := --forbid pix_ready --expect s_axis_tvalid=u_listener.u_clock_gate.u_gate

f90-gate-enables: $(F90_SYNTH)/vdec.v $(F90_FLOW)/$(F90_STAGE)/vdec.odb
	$(PYTHON) scripts/gate_enables.py --netlist $(F90_SYNTH)/vdec.v $(GATE_ENABLES)
	$(PYTHON) scripts/gate_enables.py --netlist $(F90_FLOW)/final/vdec.v $(GATE_ENABLES)

# the routed 1.3 netlist against the 1.1 IHP reference, both at 11.111 ns
f90-trace: $(ECO)/synth_ihp/vdec.v $(F90_FLOW)/$(F90_STAGE)/vdec.odb
	TRACE_SKY130=$(F90_FLOW)/final/vdec.v TRACE_IHP=$(ECO)/synth_ihp/vdec.v TRACE_DIR=$(F90)/trace \
	  TRACE_BENCH="$(addprefix $(F90_SRC)/,$(filter %.sv %.v,$(shell cat tb/bench.f)))" \
	  TRACE_TESTS="workload lost restart" TRACE_PLUSARGS=+period_ns=$(F90_PERIOD) TRACE_PERIOD=$(F90_PERIOD) \
	  $(MAKE) -f tools/sim.mk -j 6 trace

F90_OUT_SPEF := $(F90_OUT)/parasitics

f90-routed-checks: $(F90_FLOW)/$(F90_STAGE)/vdec.odb
	$(F90_ENV) FIGURES_STAGE=$(F90_STAGE) FIGURES_CORNER=ss FIGURES_LAYERS=1 FIGURES_SPEF_DIR=$(F90_OUT_SPEF) \
	  $(LAYOUT) -log $(F90_FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(F90_FLOW)/figures_ss.log; exit 1; }
	$(F90_ENV) FIGURES_STAGE=$(F90_STAGE) FIGURES_CORNER=ff FIGURES_SPEF_DIR=$(F90_OUT_SPEF) \
	  $(LAYOUT) -log $(F90_FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(F90_FLOW)/figures_ff.log; exit 1; }
	@cat $(F90_FLOW)/figures/ss.txt $(F90_FLOW)/figures/ff.txt
	$(F90_ENV) FIGURES_STAGE=$(F90_STAGE) FIGURES_CORNER=ss FIGURES_SPEF_DIR=$(F90_OUT_SPEF) \
	  $(LAYOUT) -log $(F90_FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(F90_FLOW)/slack_ss.log; exit 1; }
	@cp $(F90_FLOW)/figures/ss.slack.txt $(F90_FLOW)/figures/signoff_ss.slack.txt
	@cat $(F90_FLOW)/figures/signoff_ss.slack.txt
	$(F90_ENV) CHECK_LAYOUT=$(F90_FLOW)/final/vdec.def CHECK_RELEASED_DEF=$(LP_FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(F90_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(F90_FLOW)/final/vdec.v \
	  --chains $(F90_FLOW)/6_scan_stitch.chains --out $(BUILD)/sim_checks/scan_f90

# the hand-off views of release 1.3, whose abstract must be that of 1.2
f90-handoff: $(F90_FLOW)/$(F90_STAGE)/vdec.odb
	$(F90_SDC) $(MAKE) handoff FLOW=$(F90_FLOW) HANDOFF=$(F90)/handoff HANDOFF_STAGE=$(F90_STAGE)
	$(MAKE) lp-handoff
	$(PYTHON) scripts/compare_abstract.py $(LP)/handoff/vdec.lef $(F90)/handoff/vdec.lef

f90-picture: $(F90_FLOW)/$(F90_STAGE)/vdec.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(F90_FLOW)) PICTURE_STAGE=$(F90_STAGE) PICTURE_WIDTH=900 \
	  PICTURE_FILE=$(abspath doc/images/layout.png) openroad -exit -no_splash flow/picture.tcl

# The sign-off compares the frozen outline and pins with the 1.0 final DEF,
# and the checks read the 1.2 layout and the 1.1 IHP reference, so those are
# built first.
f90-signoff: f90-route $(F90_SYNTH)/vdec.v $(VIEWS) $(F90_SRC)/applied
	$(F90_SIGNOFF) --out $(F90_OUT); status=$$?; \
	  $(MAKE) -k f90-routed-checks f90-flow-timing f90-equiv-routed f90-tree f90-gate-enables lp-unit f90-trace \
	    f90-handoff || status=1; \
	  exit $$status


# ============================================================================
# Release 1.4: spare cells in the release 1.2 layout, and a metal-only ECO
# ============================================================================

# The function, constraints and synthesis are those of release 1.2. The base
# stage places groups of spare cells in the free sites of the routed 1.2
# database with every cell of the release fixed, and routes their ties.
SP           := $(BUILD)/sp
SP_FLOW      := $(SP)/flow
SP_PLAN      := $(SP)/spare_plan.txt
SP_SIGNOFF   := signoff run signoff/vdec_sp.toml
SP_OUT       := $(BUILD)/signoff/vdec_sp
SP_ENV       := FLOW_BUILD=$(abspath $(SP_FLOW)) NETLIST=$(abspath $(LP_SYNTH)/vdec.v) $(LP_SDC) \
                SPARE_PLAN=$(abspath $(SP_PLAN))
CELL_LEF     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

$(eval $(call content_stamp,$(STAMP)/sp_plan,scripts/spare_plan.py $(LP_FLOW)/eco_gating/vdec.odb))

$(SP_PLAN): $(STAMP)/sp_plan
	@mkdir -p $(SP)
	$(PYTHON) scripts/spare_plan.py --def $(LP_FLOW)/final/vdec.def --lef $(CELL_LEF) $(BUILD)/views/$(SRAM).lef \
	  --out $@

# The stage keeps every cell of release 1.2 locked, so that the router alone
# can move wiring, and the nets whose wiring moved are recorded.
$(eval $(call content_stamp,$(SP_FLOW)/stamps/sp_base,flow/sp_base.tcl $(BACK_COMMON) $(LP_SDC_FILES) $(SP_PLAN) $(LP_FLOW)/eco_gating/vdec.odb))

$(SP_FLOW)/sp_base/vdec.odb: $(SP_FLOW)/stamps/sp_base
	@mkdir -p $(SP_FLOW)/sp_0_start $(SP_FLOW)/sp_base
	cp $(LP_FLOW)/eco_gating/vdec.odb $(LP_FLOW)/eco_gating/vdec.ss.spef $(LP_FLOW)/eco_gating/vdec.ff.spef \
	  $(SP_FLOW)/sp_0_start/
	$(SP_ENV) $(LAYOUT) -log $(SP_FLOW)/sp_base/log.txt flow/sp_base.tcl > /dev/null \
	  || { tail -40 $(SP_FLOW)/sp_base/log.txt; exit 1; }
	@grep '^spares:' $(SP_FLOW)/sp_base/log.txt

sp-plan: $(SP_PLAN)

sp-base: $(SP_FLOW)/sp_base/vdec.odb

# ----------------------------------------------------------------------------
# Checks of the base
# ----------------------------------------------------------------------------

SP_OUT_SPEF := $(SP_OUT)/parasitics
SP_LIST     := doc/spare_cells.csv

# Every register within reach of a group, 120 um in the register block and
# the control units, and seen to fail with group 50 taken out.
sp-reach: $(SP_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/spare_reach.py --def $(SP_FLOW)/final/vdec.def --lef $(CELL_LEF) \
	  --dense-um 120 --dense-enforce --report $(SP_FLOW)/reach.txt
	! $(PYTHON) scripts/spare_reach.py --def $(SP_FLOW)/final/vdec.def --lef $(CELL_LEF) \
	  --dense-um 120 --dense-enforce --drop-group 50 > $(SP_FLOW)/reach_dropped.txt
	@tail -1 $(SP_FLOW)/reach_dropped.txt

# the spare list of the hand-off notes, written again and checked
sp-list: $(SP_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/spare_list.py --def $(SP_FLOW)/final/vdec.def --lef $(CELL_LEF) --out $(SP_LIST)

sp-list-check: $(SP_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/spare_list.py --def $(SP_FLOW)/final/vdec.def --lef $(CELL_LEF) --out $(SP_LIST) --check

# nets whose wiring the base stage moved
sp-moved-nets: $(SP_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/def_wiring.py nets --base $(LP_FLOW)/final/vdec.def --final $(SP_FLOW)/final/vdec.def \
	  --report $(SP_FLOW)/moved_nets.txt | tail -1

sp-routed-checks: $(SP_FLOW)/sp_base/vdec.odb
	$(SP_ENV) FIGURES_STAGE=sp_base FIGURES_CORNER=ss FIGURES_LAYERS=1 FIGURES_SPEF_DIR=$(SP_OUT_SPEF) \
	  $(LAYOUT) -log $(SP_FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(SP_FLOW)/figures_ss.log; exit 1; }
	$(SP_ENV) FIGURES_STAGE=sp_base FIGURES_CORNER=ff FIGURES_SPEF_DIR=$(SP_OUT_SPEF) \
	  $(LAYOUT) -log $(SP_FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(SP_FLOW)/figures_ff.log; exit 1; }
	@cat $(SP_FLOW)/figures/ss.txt $(SP_FLOW)/figures/ff.txt
	$(SP_ENV) FIGURES_STAGE=sp_base FIGURES_CORNER=ss FIGURES_SPEF_DIR=$(SP_OUT_SPEF) \
	  $(LAYOUT) -log $(SP_FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(SP_FLOW)/slack_ss.log; exit 1; }
	@cat $(SP_FLOW)/figures/ss.slack.txt
	$(MAKE) sp-scan-checks

# The floorplan check must also fail on the base with an inverter put into
# the first hop of chain 0.
sp-scan-checks: $(SP_FLOW)/sp_base/vdec.odb
	$(SP_ENV) CHECK_LAYOUT=$(SP_FLOW)/final/vdec.def CHECK_RELEASED_DEF=$(LP_FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(SP_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	! $(SP_ENV) CHECK_LAYOUT=$(SP_FLOW)/final/vdec.def CHECK_INVERTED=$(SP_FLOW)/check_inverted/vdec.def \
	  $(LAYOUT) -log $(SP_FLOW)/check_inverted.log scripts/check_floorplan.tcl > /dev/null
	grep 'FAIL chain 0 is inverted after scan_in\[0\]' $(SP_FLOW)/check_inverted.log
	$(PYTHON) scripts/scan_shift.py --netlist $(SP_FLOW)/final/vdec.v \
	  --chains $(ECO_FLOW)/chains --out $(BUILD)/sim_checks/scan_sp

sp-equiv-routed: $(SP_FLOW)/sp_base/vdec.odb $(LP_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(SP_FLOW)/sp_base/vdec.odb EQUIV_SYNTH=$(LP_SYNTH) EQUIV_DESIGN=eco/gating_design.json \
	  EQUIV_NAME=sp_routed $(MAKE) -f tools/equiv.mk equiv

sp-early: $(SP_FLOW)/sp_base/vdec.odb $(VIEWS)
	$(SP_SIGNOFF) --early $(SP_FLOW)/final/vdec.def --out $(BUILD)/signoff-sp-early

sp-trace: $(ECO)/synth_ihp/vdec.v $(SP_FLOW)/sp_base/vdec.odb
	TRACE_SKY130=$(SP_FLOW)/final/vdec.v TRACE_IHP=$(ECO)/synth_ihp/vdec.v TRACE_DIR=$(SP)/trace \
	  TRACE_BENCH="$(addprefix $(LP_SRC)/,$(filter %.sv %.v,$(shell cat tb/bench.f)))" \
	  TRACE_TESTS="workload lost restart" $(MAKE) -f tools/sim.mk -j 6 trace

# the hand-off views of release 1.4, whose abstract must be that of 1.2
sp-handoff: $(SP_FLOW)/sp_base/vdec.odb
	$(LP_SDC) $(MAKE) handoff FLOW=$(SP_FLOW) HANDOFF=$(SP)/handoff HANDOFF_STAGE=sp_base
	$(MAKE) lp-handoff
	$(PYTHON) scripts/compare_abstract.py $(LP)/handoff/vdec.lef $(SP)/handoff/vdec.lef

sp-picture: $(SP_FLOW)/sp_base/vdec.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(SP_FLOW)) PICTURE_STAGE=sp_base PICTURE_WIDTH=900 \
	  PICTURE_SPARES=1 PICTURE_FILE=$(abspath doc/images/layout.png) openroad -exit -no_splash flow/picture.tcl

# ----------------------------------------------------------------------------
# Metal-only ECO stage, shown on a trial change
# ----------------------------------------------------------------------------

# The change is applied to the base's final layout by moving pins alone. In
# a scratch session every other net is held as special wiring while the
# changed nets are routed, their wiring is spliced into the patched layout,
# and every other net's wiring must then equal the base's.
SPT          := $(BUILD)/sp_trial
SPT_FLOW     := $(SPT)/flow
SPT_CHANGE   := eco/sp_trial.change
SPT_SIGNOFF  := signoff run signoff/vdec_sp_trial.toml
SPT_OUT      := $(BUILD)/signoff/vdec_sp_trial
SPT_ENV      := FLOW_BUILD=$(abspath $(SPT_FLOW)) $(LP_SDC) METAL_BASE=$(abspath $(SP_FLOW)/final/vdec.def) \
                METAL_CHANGE=$(abspath $(SPT_CHANGE)) METAL_KEEP=0
METAL_STAGE  := flow/metal_patch.tcl flow/metal_route.tcl flow/metal_finish.tcl scripts/def_wiring.py

$(eval $(call content_stamp,$(SPT_FLOW)/stamps/metal_eco,$(METAL_STAGE) $(SPT_CHANGE) $(BACK_COMMON) $(LP_SDC_FILES) $(SP_FLOW)/sp_base/vdec.odb))

$(SPT_FLOW)/metal_eco/vdec.odb: $(SPT_FLOW)/stamps/metal_eco
	@mkdir -p $(SPT_FLOW)/metal_splice
	$(SPT_ENV) $(LAYOUT) -log $(SPT_FLOW)/metal_patch.log flow/metal_patch.tcl > /dev/null \
	  || { tail -20 $(SPT_FLOW)/metal_patch.log; exit 1; }
	@grep '^metal_patch:' $(SPT_FLOW)/metal_patch.log
	@mkdir -p $(SPT_FLOW)/metal_trim
	$(PYTHON) scripts/def_wiring.py trim --patched $(SPT_FLOW)/metal_patch/vdec.def \
	  --pins $(SPT_FLOW)/metal_patch/kept_pins.txt --kept $(SPT_FLOW)/metal_patch/kept_nets.txt \
	  --out $(SPT_FLOW)/metal_trim/vdec.def --gaps $(SPT_FLOW)/metal_trim/gaps.txt > /dev/null
	$(SPT_ENV) $(LAYOUT) -log $(SPT_FLOW)/metal_route.log flow/metal_route.tcl > /dev/null \
	  || { tail -20 $(SPT_FLOW)/metal_route.log; exit 1; }
	@grep '^metal_route:' $(SPT_FLOW)/metal_route.log
	$(PYTHON) scripts/def_wiring.py splice --patched $(SPT_FLOW)/metal_patch/vdec.def \
	  --routed $(SPT_FLOW)/metal_route/vdec.def --nets $(SPT_FLOW)/metal_patch/changed_nets.txt \
	  --out $(SPT_FLOW)/metal_splice/vdec.def > $(SPT_FLOW)/metal_splice/splice.txt
	@tail -1 $(SPT_FLOW)/metal_splice/splice.txt
	$(SPT_ENV) $(LAYOUT) -log $(SPT_FLOW)/metal_finish.log flow/metal_finish.tcl > /dev/null \
	  || { tail -20 $(SPT_FLOW)/metal_finish.log; exit 1; }
	$(PYTHON) scripts/def_wiring.py compare --base $(SP_FLOW)/final/vdec.def --final $(SPT_FLOW)/final/vdec.def \
	  --changed $(SPT_FLOW)/metal_patch/changed_nets.txt --report $(SPT_FLOW)/metal_eco/wiring.txt

sp-trial: $(SPT_FLOW)/metal_eco/vdec.odb

# the chain list that scan shift reads, with the change's stitch and moves
$(SPT_FLOW)/chains: $(SPT_CHANGE) scripts/metal_change.py $(ECO_FLOW)/eco_restart/vdec.odb
	$(PYTHON) scripts/metal_change.py chains --change $(SPT_CHANGE) --chains $(ECO_FLOW)/chains --out $@

# The stage's wiring comparison fails on a base with one point of one held
# net moved, and the gate check on a clone hung behind another gate.
sp-trial-checks: $(SPT_FLOW)/metal_eco/vdec.odb $(SPT_FLOW)/chains
	$(PYTHON) scripts/metal_change.py gates --change $(SPT_CHANGE) --netlist $(SPT_FLOW)/final/vdec.v
	! $(PYTHON) scripts/metal_change.py gates --change $(SPT_CHANGE) --netlist $(SPT_FLOW)/final/vdec.v \
	  --bad-source 'spare_g11_dff0=_00519_'
	$(PYTHON) scripts/def_wiring.py perturb --in $(SP_FLOW)/final/vdec.def --out $(SPT_FLOW)/perturbed.def \
	  --changed $(SPT_FLOW)/metal_patch/changed_nets.txt
	! $(PYTHON) scripts/def_wiring.py compare --base $(SPT_FLOW)/perturbed.def --final $(SPT_FLOW)/final/vdec.def \
	  --changed $(SPT_FLOW)/metal_patch/changed_nets.txt > $(SPT_FLOW)/perturbed.txt
	@grep 'def_wiring: FAIL' $(SPT_FLOW)/perturbed.txt
	@cat $(SPT_FLOW)/metal_eco/changed_paths.txt
	FLOW_BUILD=$(abspath $(SPT_FLOW)) CHECK_LAYOUT=$(SPT_FLOW)/final/vdec.def CHECK_RELEASED_DEF=$(LP_FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(SPT_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(SPT_FLOW)/final/vdec.v \
	  --chains $(SPT_FLOW)/chains --out $(BUILD)/sim_checks/scan_sp_trial

# The clone equals its bit only from reset, so both resets are held at the
# start of the proof.
sp-trial-equiv: $(SPT_FLOW)/metal_eco/vdec.odb $(LP_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(SPT_FLOW)/metal_eco/vdec.odb EQUIV_SYNTH=$(LP_SYNTH) EQUIV_DESIGN=eco/gating_design.json \
	  EQUIV_NAME=sp_trial EQUIV_RESETS="core_rst_n=0 fabric_rst_n=0" $(MAKE) -f tools/equiv.mk equiv

sp-trial-signoff: sp-trial $(LP_SYNTH)/vdec.v $(VIEWS) $(LP_SRC)/applied
	$(SPT_SIGNOFF) --out $(SPT_OUT); status=$$?; \
	  $(MAKE) -k sp-trial-checks sp-trial-equiv || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Sign-off of release 1.4
# ----------------------------------------------------------------------------

# The sign-off reads the 1.2 synthesis as its synthesized netlist and the
# checks read the 1.1 IHP reference, so both are built here.
sp-signoff: sp-base $(LP_SYNTH)/vdec.v $(VIEWS) $(LP_SRC)/applied
	$(SP_SIGNOFF) --out $(SP_OUT); status=$$?; \
	  $(MAKE) -k sp-routed-checks sp-reach sp-list-check sp-moved-nets sp-equiv-routed lp-ihp-tree lp-unit \
	    sp-trace sp-handoff || status=1; \
	  exit $$status

# ============================================================================
# Release 1.5: no event bit from the first snapshot after a reset, made in
# metal only on the release 1.4 layout
# ============================================================================

# The 1.2 tree with the register patch and the bench patch. The synthesis
# keeps the operator choices of release 1.2, and the IHP reference is
# synthesized from the same tree.
IRQ           := $(BUILD)/irq
IRQ_SRC       := $(IRQ)/src
IRQ_SYNTH     := $(IRQ)/synth
IRQ_FLOW      := $(IRQ)/flow
IRQ_RTL_PATCH := eco/irq_rtl.patch
IRQ_TB_PATCH  := $(wildcard eco/irq_tb.patch)
IRQ_SIGNOFF   := signoff run signoff/vdec_irq.toml
IRQ_OUT       := $(BUILD)/signoff/vdec_irq

$(eval $(call content_stamp,$(STAMP)/irq_src,$(IRQ_RTL_PATCH) $(IRQ_TB_PATCH) $(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(RTL_SKY130) $(wildcard rtl/ihp/*.sv) $(BENCH_SOURCES) $(wildcard tests/unit/*.sv) $(SDC)))

$(IRQ_SRC)/applied: $(STAMP)/irq_src
	rm -rf $(IRQ_SRC)
	mkdir -p $(IRQ_SRC)/tests
	cp -r rtl tb constraints $(IRQ_SRC)/
	cp -r tests/unit $(IRQ_SRC)/tests/
	patch -p1 -s -d $(IRQ_SRC) < $(ECO_RTL_PATCH)
	patch -p1 -s -d $(IRQ_SRC) < $(ECO_TB_PATCH)
	patch -p1 -s -d $(IRQ_SRC) < $(LP_RTL_PATCH)
	patch -p1 -s -d $(IRQ_SRC) < $(IRQ_RTL_PATCH)
	$(if $(IRQ_TB_PATCH),patch -p1 -s -d $(IRQ_SRC) < $(IRQ_TB_PATCH))
	@touch $@

irq-src: $(IRQ_SRC)/applied

$(eval $(call content_stamp,$(STAMP)/irq_synth,$(IRQ_RTL_PATCH) $(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(RTL_SKY130) $(wildcard rtl/ihp/*.sv) $(SYNTH_ECO) $(SDC)))

$(IRQ_SYNTH)/vdec.v: $(STAMP)/irq_synth $(LP_SYNTH)/vdec.v | $(IRQ_SRC)/applied
	$(SYNTHESIS) $(SYNTH_ECO) sky130 $(IRQ_SYNTH) $(IRQ_SRC) $(LANES) $(IRQ_SYNTH)/choices.txt \
	  $(LP_SYNTH)/choices.txt > $(IRQ)/synth.log 2>&1 || { tail -40 $(IRQ)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(IRQ)/synth.log

irq-synth: $(IRQ_SYNTH)/vdec.v

$(IRQ)/synth_ihp/vdec.v: $(STAMP)/irq_synth | $(IRQ_SRC)/applied
	$(SYNTHESIS) $(SYNTH_ECO) ihp $(IRQ)/synth_ihp $(IRQ_SRC) $(LANES) $(IRQ)/synth_ihp/choices.txt \
	  > $(IRQ)/synth_ihp.log 2>&1 || { tail -40 $(IRQ)/synth_ihp.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(IRQ)/synth_ihp.log

irq-synth-ihp: $(IRQ)/synth_ihp/vdec.v

irq-function: $(VIEWS) $(IRQ_SRC)/applied
	$(IRQ_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-irq-function

# ----------------------------------------------------------------------------
# Metal-only change on the release 1.4 layout
# ----------------------------------------------------------------------------

# The change is applied to the final layout of release 1.4 by moving pins
# alone. A net that keeps its driver keeps its base wiring, cut back from
# the pins that left it, and only its branch is routed. Every other net is
# held as special wiring, and must equal the base's.
IRQ_CHANGE   := eco/irq.change
IRQ_ENV      := FLOW_BUILD=$(abspath $(IRQ_FLOW)) SDC_FUNC=$(abspath $(IRQ_SRC)/constraints/vdec_func.sdc) \
                SDC_SHIFT=$(abspath $(IRQ_SRC)/constraints/vdec_shift.sdc) \
                METAL_BASE=$(abspath $(SP_FLOW)/final/vdec.def) METAL_CHANGE=$(abspath $(IRQ_CHANGE))
IRQ_PATCHED  := $(IRQ_FLOW)/metal_patch
IRQ_TRIMMED  := $(IRQ_FLOW)/metal_trim

$(eval $(call content_stamp,$(IRQ_FLOW)/stamps/metal_eco,$(METAL_STAGE) $(IRQ_CHANGE) $(BACK_COMMON) $(IRQ_RTL_PATCH) $(SP_FLOW)/sp_base/vdec.odb))

$(IRQ_FLOW)/metal_eco/vdec.odb: $(IRQ_FLOW)/stamps/metal_eco | $(IRQ_SRC)/applied
	@mkdir -p $(IRQ_FLOW)/metal_splice $(IRQ_TRIMMED)
	$(PYTHON) scripts/sram_views.py $(IRQ_FLOW)/views > /dev/null
	$(IRQ_ENV) $(LAYOUT) -log $(IRQ_FLOW)/metal_patch.log flow/metal_patch.tcl > /dev/null \
	  || { tail -20 $(IRQ_FLOW)/metal_patch.log; exit 1; }
	@grep '^metal_patch: [0-9]' $(IRQ_FLOW)/metal_patch.log
	$(PYTHON) scripts/def_wiring.py trim --patched $(IRQ_PATCHED)/vdec.def --pins $(IRQ_PATCHED)/kept_pins.txt \
	  --kept $(IRQ_PATCHED)/kept_nets.txt --out $(IRQ_TRIMMED)/vdec.def --removed $(IRQ_TRIMMED)/removed.txt \
	  --gaps $(IRQ_TRIMMED)/gaps.txt --report $(IRQ_TRIMMED)/trim.txt > /dev/null
	@tail -1 $(IRQ_TRIMMED)/trim.txt
	$(IRQ_ENV) $(LAYOUT) -log $(IRQ_FLOW)/metal_route.log flow/metal_route.tcl > /dev/null \
	  || { tail -20 $(IRQ_FLOW)/metal_route.log; exit 1; }
	@grep '^metal_route: [0-9]' $(IRQ_FLOW)/metal_route.log
	$(PYTHON) scripts/def_wiring.py splice --patched $(IRQ_PATCHED)/vdec.def --routed $(IRQ_FLOW)/metal_route/vdec.def \
	  --nets $(IRQ_PATCHED)/changed_nets.txt --kept $(IRQ_PATCHED)/kept_nets.txt \
	  --out $(IRQ_FLOW)/metal_splice/vdec.def > $(IRQ_FLOW)/metal_splice/splice.txt
	@tail -1 $(IRQ_FLOW)/metal_splice/splice.txt
	$(IRQ_ENV) $(LAYOUT) -log $(IRQ_FLOW)/metal_finish.log flow/metal_finish.tcl > /dev/null \
	  || { tail -20 $(IRQ_FLOW)/metal_finish.log; exit 1; }
	$(PYTHON) scripts/def_wiring.py compare --base $(SP_FLOW)/final/vdec.def --final $(IRQ_FLOW)/final/vdec.def \
	  --changed $(IRQ_PATCHED)/changed_nets.txt --kept $(IRQ_PATCHED)/kept_nets.txt --trimmed $(IRQ_TRIMMED)/vdec.def \
	  --report $(IRQ_FLOW)/metal_eco/wiring.txt

irq: $(IRQ_FLOW)/metal_eco/vdec.odb

# ----------------------------------------------------------------------------
# Checks of the metal-only change
# ----------------------------------------------------------------------------

# the chain list that scan shift reads, with the change's stitch and moves
$(IRQ_FLOW)/chains: $(IRQ_CHANGE) scripts/metal_change.py $(ECO_FLOW)/eco_restart/vdec.odb
	$(PYTHON) scripts/metal_change.py chains --change $(IRQ_CHANGE) --chains $(ECO_FLOW)/chains --out $@

# The gate check fails on the new flop's clock buffer fed from a leaf, and
# the wiring comparison on a base with one point of one held net moved and
# on a final layout with one point of a kept net's base wiring moved.
IRQ_COMPARE := --changed $(IRQ_PATCHED)/changed_nets.txt --kept $(IRQ_PATCHED)/kept_nets.txt \
               --trimmed $(IRQ_TRIMMED)/vdec.def
SPARE_LIST_1_5 := doc/spare_cells_1_5.csv

irq-checks: $(IRQ_FLOW)/metal_eco/vdec.odb $(IRQ_FLOW)/chains
	$(PYTHON) scripts/metal_change.py gates --change $(IRQ_CHANGE) --netlist $(IRQ_FLOW)/final/vdec.v
	! $(PYTHON) scripts/metal_change.py gates --change $(IRQ_CHANGE) --netlist $(IRQ_FLOW)/final/vdec.v \
	  --bad-source 'spare_g12_dff0=clknet_leaf_6_fabric_clk'
	$(PYTHON) scripts/def_wiring.py perturb --in $(SP_FLOW)/final/vdec.def --out $(IRQ_FLOW)/perturbed.def \
	  --changed $(IRQ_PATCHED)/changed_nets.txt
	! $(PYTHON) scripts/def_wiring.py compare --base $(IRQ_FLOW)/perturbed.def --final $(IRQ_FLOW)/final/vdec.def \
	  $(IRQ_COMPARE) > $(IRQ_FLOW)/perturbed.txt
	@grep 'def_wiring: FAIL, 1 untouched nets differ' $(IRQ_FLOW)/perturbed.txt
	$(PYTHON) scripts/def_wiring.py perturb --in $(IRQ_FLOW)/final/vdec.def --out $(IRQ_FLOW)/perturbed_kept.def \
	  --net clknet_9_4__f_fabric_clk
	! $(PYTHON) scripts/def_wiring.py compare --base $(SP_FLOW)/final/vdec.def --final $(IRQ_FLOW)/perturbed_kept.def \
	  $(IRQ_COMPARE) > $(IRQ_FLOW)/perturbed_kept.txt
	@grep 'def_wiring: FAIL, kept net clknet_9_4__f_fabric_clk lost' $(IRQ_FLOW)/perturbed_kept.txt
	@grep -E 'layers with|vias with' $(IRQ_FLOW)/metal_eco/wiring.txt
	$(IRQ_ENV) CHECK_LAYOUT=$(IRQ_FLOW)/final/vdec.def CHECK_RELEASED_DEF=$(LP_FLOW)/final/vdec.def \
	  $(LAYOUT) -log $(IRQ_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(IRQ_FLOW)/final/vdec.v \
	  --chains $(IRQ_FLOW)/chains --out $(BUILD)/sim_checks/scan_irq
	$(PYTHON) scripts/spare_list.py --def $(IRQ_FLOW)/final/vdec.def --netlist $(IRQ_FLOW)/final/vdec.v \
	  --release 1.5 --out $(SPARE_LIST_1_5) --check

irq-list: $(IRQ_FLOW)/metal_eco/vdec.odb
	$(PYTHON) scripts/spare_list.py --def $(IRQ_FLOW)/final/vdec.def --netlist $(IRQ_FLOW)/final/vdec.v \
	  --release 1.5 --out $(SPARE_LIST_1_5)

irq-equiv-routed: $(IRQ_FLOW)/metal_eco/vdec.odb $(IRQ_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(IRQ_FLOW)/metal_eco/vdec.odb EQUIV_SYNTH=$(IRQ_SYNTH) EQUIV_DESIGN=eco/irq_design.json \
	  EQUIV_NAME=irq_routed $(MAKE) -f tools/equiv.mk equiv

# clock arrival below the tapped trunk, in 1.4 and 1.5, at ss and ff
IRQ_TRUNK := clknet_9_4__f_fabric_clk

irq-clock: $(IRQ_FLOW)/metal_eco/vdec.odb
	@mkdir -p $(IRQ)/clock
	for corner in ss ff; do \
	  for release in sp irq; do \
	    $(IRQ_ENV) ARRIVAL_CORNER=$$corner ARRIVAL_NETS=$(IRQ_TRUNK) \
	      ARRIVAL_DEF=$(abspath $(BUILD))/$$release/flow/final/vdec.def \
	      ARRIVAL_SPEF=$(abspath $(BUILD))/$$release/flow/final/vdec.$$corner.spef \
	      ARRIVAL_OUT=$(abspath $(IRQ))/clock/$$release.$$corner.txt \
	      $(LAYOUT) -log $(IRQ)/clock/$$release.$$corner.log scripts/clock_arrival.tcl > /dev/null || exit 1; \
	  done; \
	  sort $(IRQ)/clock/sp.$$corner.txt > $(IRQ)/clock/sp.$$corner.sorted; \
	  sort $(IRQ)/clock/irq.$$corner.txt > $(IRQ)/clock/irq.$$corner.sorted; \
	  join $(IRQ)/clock/sp.$$corner.sorted $(IRQ)/clock/irq.$$corner.sorted \
	    | awk -v corner=$$corner '{ change = $$5 - $$3; print corner, $$1, $$3, $$5, change } \
	      END { if (NR == 0) exit 1 }' > $(IRQ)/clock/change.$$corner.txt || exit 1; \
	  sort -k5,5g $(IRQ)/clock/change.$$corner.txt | sed -n '1p;$$p'; \
	done

# figures, half-cycle read and clock slack at ss and ff with the sign-off's
# parasitics
IRQ_OUT_SPEF := $(IRQ_OUT)/parasitics

irq-routed-checks: $(IRQ_FLOW)/metal_eco/vdec.odb
	$(IRQ_ENV) FIGURES_STAGE=metal_eco FIGURES_CORNER=ss FIGURES_LAYERS=1 FIGURES_SPEF_DIR=$(IRQ_OUT_SPEF) \
	  $(LAYOUT) -log $(IRQ_FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(IRQ_FLOW)/figures_ss.log; exit 1; }
	$(IRQ_ENV) FIGURES_STAGE=metal_eco FIGURES_CORNER=ff FIGURES_SPEF_DIR=$(IRQ_OUT_SPEF) \
	  $(LAYOUT) -log $(IRQ_FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(IRQ_FLOW)/figures_ff.log; exit 1; }
	@cat $(IRQ_FLOW)/figures/ss.txt $(IRQ_FLOW)/figures/ff.txt
	$(IRQ_ENV) FIGURES_STAGE=metal_eco FIGURES_CORNER=ss FIGURES_SPEF_DIR=$(IRQ_OUT_SPEF) \
	  $(LAYOUT) -log $(IRQ_FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(IRQ_FLOW)/slack_ss.log; exit 1; }
	@cat $(IRQ_FLOW)/figures/ss.slack.txt

# hold at ff in both modes on every hop of the new flop, with its delay cells
irq-hops: $(IRQ_FLOW)/metal_eco/vdec.odb
	$(IRQ_ENV) HOP_DEF=$(abspath $(IRQ_FLOW))/final/vdec.def HOP_SPEF=$(abspath $(IRQ_FLOW))/final/vdec.ff.spef \
	  HOP_FLOP=spare_g12_dff0 HOP_OUT=$(abspath $(IRQ))/hops.txt \
	  $(LAYOUT) -log $(IRQ)/hops.log scripts/hop_hold.tcl > /dev/null || { tail -5 $(IRQ)/hops.log; exit 1; }
	@cat $(IRQ)/hops.txt
	@awk 'NR > 1 && $$4 < 0 { bad = 1 } END { exit bad }' $(IRQ)/hops.txt || { echo "irq-hops: FAIL, hold below 0"; exit 1; }

# hand-off views of release 1.5, whose abstract must be that of 1.4
irq-handoff: $(IRQ_FLOW)/metal_eco/vdec.odb
	$(LP_SDC) $(MAKE) handoff FLOW=$(IRQ_FLOW) HANDOFF=$(IRQ)/handoff HANDOFF_STAGE=metal_eco
	$(MAKE) sp-handoff
	$(PYTHON) scripts/compare_abstract.py $(SP)/handoff/vdec.lef $(IRQ)/handoff/vdec.lef

irq-picture: $(IRQ_FLOW)/metal_eco/vdec.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(IRQ_FLOW)) PICTURE_STAGE=metal_eco PICTURE_WIDTH=900 \
	  PICTURE_SPARES=1 PICTURE_FILE=$(abspath doc/images/layout.png) openroad -exit -no_splash flow/picture.tcl

# The sign-off reads the patched synthesis and the checks the 1.5 IHP
# reference, so both are built here.
irq-signoff: irq $(IRQ_SYNTH)/vdec.v $(IRQ)/synth_ihp/vdec.v $(VIEWS) $(IRQ_SRC)/applied
	$(IRQ_SIGNOFF) --out $(IRQ_OUT); status=$$?; \
	  $(MAKE) -k irq-checks irq-equiv-routed irq-unit irq-ihp-timing irq-trace irq-regtrace irq-regtrace-bad \
	    irq-clock irq-hops irq-routed-checks irq-handoff || status=1; \
	  exit $$status

# the register unit bench of the patched tree, on the patched register block
irq-unit: $(IRQ_SRC)/applied
	$(MAKE) -f tools/unit.mk regs REGS_TB=$(IRQ_SRC)/tests/unit/regs_tb.sv REGS_RTL=$(IRQ_SRC)/rtl/vdec_regs.sv \
	  UNIT_DIR=$(IRQ)/unit

irq-ihp-timing: $(IRQ)/synth_ihp/vdec.v
	IHP_NETLIST=$(IRQ)/synth_ihp/vdec.v IHP_REPORTS=$(IRQ)/synth_ihp/reports \
	  $(LAYOUT) -log $(IRQ)/synth_ihp/timing.log scripts/ihp_timing.tcl > /dev/null \
	  || { grep 'ihp timing' $(IRQ)/synth_ihp/timing.log; exit 1; }
	@grep 'ihp timing: PASS' $(IRQ)/synth_ihp/timing.log

# The sky130 side is the routed 1.5 netlist. Until the layout exists the
# synthesized one can be given, as IRQ_TRACE_NETLIST=$(IRQ_SYNTH)/vdec.v.
IRQ_TRACE_NETLIST ?= $(IRQ_FLOW)/final/vdec.v
IRQ_BENCH         := $(addprefix $(IRQ_SRC)/,$(filter %.sv %.v,$(shell cat tb/bench.f)))
IRQ_TRACE_RUNS    := TRACE_SKY130=$(IRQ_TRACE_NETLIST) TRACE_IHP=$(IRQ)/synth_ihp/vdec.v \
                     TRACE_BENCH="$(IRQ_BENCH)" TRACE_THREADS=1

irq-trace: $(IRQ_TRACE_NETLIST) $(IRQ)/synth_ihp/vdec.v $(IRQ_SRC)/applied
	$(IRQ_TRACE_RUNS) TRACE_DIR=$(IRQ)/trace TRACE_TESTS="workload lost restart" \
	  $(MAKE) -f tools/sim.mk -j 4 trace

# irq, ahb_hreadyout and ahb_hrdata of both netlists in every fabric cycle
IRQ_REGS_TESTS ?= reset_events

irq-regtrace: $(IRQ_TRACE_NETLIST) $(IRQ)/synth_ihp/vdec.v $(IRQ_SRC)/applied
	$(IRQ_TRACE_RUNS) TRACE_DIR=$(IRQ)/regtrace TRACE_TESTS="$(IRQ_REGS_TESTS)" \
	  $(MAKE) -f tools/sim.mk -j 4 regtrace

# The comparison must fail on the first run's IHP trace with irq flipped in
# one cycle, and name that cycle.
IRQ_REGS_FLIP  := 2000
IRQ_REGS_FIRST := $(firstword $(IRQ_REGS_TESTS))

irq-regtrace-bad: irq-regtrace
	awk '$$1 == $(IRQ_REGS_FLIP) { $$2 = ($$2 == "1") ? "0" : "1" } 1' \
	  $(IRQ)/regtrace/ihp_$(IRQ_REGS_FIRST).regs > $(IRQ)/regtrace/flipped.regs
	! $(PYTHON) scripts/compare_registers.py $(IRQ)/regtrace/sky130_$(IRQ_REGS_FIRST).regs \
	  $(IRQ)/regtrace/flipped.regs --name flipped > $(IRQ)/regtrace/flipped.txt
	@grep 'FAIL, flipped: first difference at cycle $(IRQ_REGS_FLIP),' $(IRQ)/regtrace/flipped.txt \
	  || { cat $(IRQ)/regtrace/flipped.txt; exit 1; }

irq-equiv: $(IRQ_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(IRQ_SYNTH)/vdec.v EQUIV_DESIGN=eco/irq_design.json EQUIV_NAME=irq_synth \
	  $(MAKE) -f tools/equiv.mk equiv

# ============================================================================
# Release 1.6: power recovery on a full-layer revision of the 75 MHz product
# ============================================================================

# The 1.5 tree, with the gating patch where synthesis cannot see an enable,
# is synthesized afresh with clock gating throughout and laid out in the
# released outline, with the released macro places, pins and grid, a
# designed core trunk and spare groups placed again.
#
# Release 1.7 is built by the same rules with FIX=1 (or as fix-NAME for
# pwr-NAME): the 1.6 tree with the fault mends on top, in a build folder of
# its own, with a trunk plan that copies no unit gate.
ifeq ($(FIX),1)
PWR_NAME      := fix
PWR_RELEASE   := 1.7
PWR_PATCHES   := eco/pwr_rtl.patch eco/fix_rtl.patch eco/fix_tb.patch
PWR_TRUNK     := flow/trunk_1_7.tcl flow/trunk.tcl
PWR_LIST      := doc/spare_cells_1_7.csv
PWR_BANK_REASONS := doc/ungated_banks_1_7.csv
PWR_PICTURE   := doc/images/layout_1_7.png
PWR_CHECKS    := pwr-reset-uses pwr-reset-uses-final pwr-reset-uses-bad pwr-lanes
PWR_SCRIPT    := tools/synth_fix.tcl
PWR_UNITS     := pacer listener
PWR_RELEASED  := $(FLOW)
PWR_ABSTRACT  := handoff
else
PWR_NAME      := pwr
PWR_RELEASE   := 1.6
PWR_PATCHES   := eco/pwr_rtl.patch
PWR_TRUNK     := flow/trunk.tcl
PWR_LIST      := doc/spare_cells_1_6.csv
PWR_BANK_REASONS := doc/ungated_banks.csv
PWR_PICTURE   := doc/images/layout_1_6.png
PWR_CHECKS    :=
PWR_SCRIPT    := tools/synth_pwr.tcl
PWR_UNITS     :=
PWR_RELEASED  := $(SP_FLOW)
PWR_ABSTRACT  := sp-handoff
endif

PWR           := $(BUILD)/$(PWR_NAME)
PWR_SRC       := $(PWR)/src
PWR_SYNTH     := $(PWR)/synth
PWR_FLOW      := $(PWR)/flow
PWR_CONFIG    := signoff/vdec_$(PWR_NAME)
PWR_SIGNOFF   := signoff run $(PWR_CONFIG).toml
PWR_OUT       := $(BUILD)/signoff/vdec_$(PWR_NAME)
PWR_FLOORPLAN := $(PWR)/released_floorplan.def
PWR_SDC_FILES := $(PWR_SRC)/constraints/vdec_func.sdc $(PWR_SRC)/constraints/vdec_shift.sdc
PWR_SDC       := SDC_FUNC=$(abspath $(PWR_SRC)/constraints/vdec_func.sdc) \
                 SDC_SHIFT=$(abspath $(PWR_SRC)/constraints/vdec_shift.sdc)
PWR_ENV       := FLOW_BUILD=$(abspath $(PWR_FLOW)) NETLIST=$(abspath $(PWR_SYNTH)/vdec.v) $(PWR_SDC) \
                 RELEASED_FLOORPLAN=$(abspath $(PWR_FLOORPLAN)) TRUNK_PLAN=$(abspath $(firstword $(PWR_TRUNK)))
PWR_CTS       ?= 8_cts_trunk

fix-%:
	$(MAKE) FIX=1 pwr-$*

$(eval $(call content_stamp,$(STAMP)/$(PWR_NAME)_src,$(PWR_PATCHES) $(IRQ_RTL_PATCH) $(IRQ_TB_PATCH) $(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(RTL_SKY130) $(wildcard rtl/ihp/*.sv) $(BENCH_SOURCES) $(wildcard tests/unit/*.sv) $(SDC)))

$(PWR_SRC)/applied: $(STAMP)/$(PWR_NAME)_src $(IRQ_SRC)/applied
	rm -rf $(PWR_SRC)
	mkdir -p $(PWR_SRC)
	cp -r $(IRQ_SRC)/rtl $(IRQ_SRC)/tb $(IRQ_SRC)/constraints $(IRQ_SRC)/tests $(PWR_SRC)/
	$(foreach patch,$(PWR_PATCHES),patch -p1 -s -d $(PWR_SRC) < $(patch);)
	@touch $@

pwr-src: $(PWR_SRC)/applied

$(PWR_SDC_FILES): $(PWR_SRC)/applied

# synthesis afresh, with gating throughout
$(eval $(call content_stamp,$(STAMP)/$(PWR_NAME)_synth,$(PWR_PATCHES) $(IRQ_RTL_PATCH) $(LP_RTL_PATCH) $(ECO_RTL_PATCH) $(RTL_SKY130) $(PWR_SCRIPT) $(SDC)))

$(PWR_SYNTH)/vdec.v: $(STAMP)/$(PWR_NAME)_synth $(PWR_SRC)/applied $(VIEWS)
	$(SYNTHESIS) $(PWR_SCRIPT) sky130 $(PWR_SYNTH) $(PWR_SRC) $(LANES) $(PWR_SYNTH)/choices.txt \
	  > $(PWR)/synth.log 2>&1 || { tail -40 $(PWR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(PWR)/synth.log

pwr-synth: $(PWR_SYNTH)/vdec.v

$(PWR)/synth_ihp/vdec.v: $(STAMP)/$(PWR_NAME)_synth $(PWR_SRC)/applied
	$(SYNTHESIS) $(PWR_SCRIPT) ihp $(PWR)/synth_ihp $(PWR_SRC) $(LANES) $(PWR)/synth_ihp/choices.txt \
	  > $(PWR)/synth_ihp.log 2>&1 || { tail -40 $(PWR)/synth_ihp.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(PWR)/synth_ihp.log

pwr-synth-ihp: $(PWR)/synth_ihp/vdec.v

# The floorplan of the released layout: die, rows, tracks, macros and pins.
# None of them changes after the 1.0 placement, whose DEF gives the same
# floorplan as the final one, so CI can lay 1.6 out without routing 1.0.
$(eval $(call content_stamp,$(STAMP)/$(PWR_NAME)_floorplan,scripts/released_floorplan.py $(RELEASE_FLOW)/7_detail/vdec.def))

$(PWR_FLOORPLAN): $(STAMP)/$(PWR_NAME)_floorplan
	@mkdir -p $(PWR)
	$(PYTHON) scripts/released_floorplan.py --def $(RELEASE_FLOW)/7_detail/vdec.def --out $@

# pwr_stage_rule STAGE, SCRIPT, INPUTS: one layout stage of release 1.6
define pwr_stage_rule
$(eval $(call content_stamp,$(PWR_FLOW)/stamps/$(1),flow/$(2).tcl $(3)))
$(PWR_FLOW)/$(1)/vdec.odb: $(PWR_FLOW)/stamps/$(1)
	@mkdir -p $(PWR_FLOW)/$(1)
	$(PWR_ENV) $(LAYOUT) -log $(PWR_FLOW)/$(1)/log.txt flow/$(2).tcl > /dev/null \
	  || { tail -40 $(PWR_FLOW)/$(1)/log.txt; exit 1; }
endef

$(eval $(call pwr_stage_rule,1_floorplan,1_floorplan_released,$(FLOW_COMMON) $(PWR_SYNTH)/vdec.v $(PWR_FLOORPLAN) $(PWR_SDC_FILES)))
$(eval $(call pwr_stage_rule,2_pins,2_pins_released,$(FLOW_COMMON) $(PWR_FLOW)/1_floorplan/vdec.odb $(PWR_FLOORPLAN)))
$(eval $(call pwr_stage_rule,3_power,3_power,$(FLOW_COMMON) $(PWR_FLOW)/2_pins/vdec.odb))
$(eval $(call pwr_stage_rule,4_scan_swap,4_scan_swap,$(FLOW_COMMON) $(PWR_FLOW)/3_power/vdec.odb))
$(eval $(call pwr_stage_rule,5_place,5_place,$(FLOW_COMMON) $(PWR_FLOW)/4_scan_swap/vdec.odb $(PWR_SDC_FILES)))
$(eval $(call pwr_stage_rule,6_scan_stitch,6_scan_stitch,$(FLOW_COMMON) $(PWR_FLOW)/5_place/vdec.odb))
$(eval $(call pwr_stage_rule,7_detail,7_detail,$(FLOW_COMMON) $(PWR_FLOW)/6_scan_stitch/vdec.odb $(PWR_SDC_FILES)))
$(eval $(call pwr_stage_rule,8_cts,$(PWR_CTS),$(BACK_COMMON) $(PWR_TRUNK) $(PWR_FLOW)/7_detail/vdec.odb $(PWR_SDC_FILES)))
$(eval $(call pwr_stage_rule,9_route,9_route,$(BACK_COMMON) $(PWR_FLOW)/8_cts/vdec.odb))
$(eval $(call pwr_stage_rule,10_finish,10_finish,$(BACK_COMMON) $(PWR_FLOW)/9_route/vdec.odb))
$(eval $(call pwr_stage_rule,11_eco,11_eco,$(BACK_COMMON) $(PWR_FLOW)/10_finish/vdec.odb))

# The skew round works on the open extractor's parasitics of the routed
# design, those that sign-off reads.
PWR_RC := $(PWR_FLOW)/11_eco/open_rc/ss_100C_1v60.spef $(PWR_FLOW)/11_eco/open_rc/ff_n40C_1v95.spef

$(PWR_RC) &: $(PWR_FLOW)/11_eco/vdec.odb flow/extract_open.tcl
	$(PWR_ENV) EXTRACT_STAGE=11_eco openroad -exit -no_splash -threads $(THREADS) \
	  -log $(PWR_FLOW)/11_eco/open_rc.log flow/extract_open.tcl > /dev/null \
	  || { tail -20 $(PWR_FLOW)/11_eco/open_rc.log; exit 1; }

$(eval $(call pwr_stage_rule,12_skew,12_skew_grade,$(BACK_COMMON) $(PWR_FLOW)/11_eco/vdec.odb $(PWR_RC)))

# Spare groups by the plan of release 1.4, placed again in the free sites of
# the routed design, with every cell of the release locked.
PWR_PLAN := $(PWR)/spare_plan.txt

$(eval $(call content_stamp,$(STAMP)/$(PWR_NAME)_plan,scripts/spare_plan.py $(PWR_FLOW)/12_skew/vdec.odb))

$(PWR_PLAN): $(STAMP)/$(PWR_NAME)_plan
	$(PYTHON) scripts/spare_plan.py --def $(PWR_FLOW)/12_skew/vdec.def --lef $(CELL_LEF) $(BUILD)/views/$(SRAM).lef \
	  --out $@

$(eval $(call content_stamp,$(PWR_FLOW)/stamps/sp_base,flow/sp_base.tcl $(BACK_COMMON) $(PWR_SDC_FILES) $(PWR_PLAN) $(PWR_FLOW)/12_skew/vdec.odb))

$(PWR_FLOW)/sp_base/vdec.odb: $(PWR_FLOW)/stamps/sp_base
	@mkdir -p $(PWR_FLOW)/sp_0_start $(PWR_FLOW)/sp_base
	cp $(PWR_FLOW)/12_skew/vdec.odb $(PWR_FLOW)/12_skew/vdec.ss.spef $(PWR_FLOW)/12_skew/vdec.ff.spef \
	  $(PWR_FLOW)/sp_0_start/
	$(PWR_ENV) SPARE_PLAN=$(abspath $(PWR_PLAN)) $(LAYOUT) -log $(PWR_FLOW)/sp_base/log.txt flow/sp_base.tcl > /dev/null \
	  || { tail -40 $(PWR_FLOW)/sp_base/log.txt; exit 1; }
	@grep '^spares:' $(PWR_FLOW)/sp_base/log.txt

PWR_STAGE := sp_base

pwr-place: $(PWR_FLOW)/7_detail/vdec.odb

pwr-cts: $(PWR_FLOW)/8_cts/vdec.odb

pwr-route: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb

# the floorplan and scan check of the placed design, with the macro places
# of the released layout
pwr-floorplan-check: $(PWR_FLOW)/7_detail/vdec.odb
	$(PWR_ENV) CHECK_RELEASED_DEF=$(RELEASE_FLOW)/7_detail/vdec.def \
	  $(LAYOUT) -log $(PWR_FLOW)/check_floorplan.log scripts/check_floorplan.tcl

pwr-scan-shift: $(PWR_FLOW)/7_detail/vdec.odb
	$(PYTHON) scripts/scan_shift.py --db $< --chains $(PWR_FLOW)/6_scan_stitch.chains --out $(BUILD)/sim_checks/scan_$(PWR_NAME)

# the spare list of the hand-off notes of the release, written again and
# checked

pwr-list: $(PWR_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/spare_list.py --def $(PWR_FLOW)/final/vdec.def --lef $(CELL_LEF) --release $(PWR_RELEASE) --out $(PWR_LIST)

pwr-list-check: $(PWR_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/spare_list.py --def $(PWR_FLOW)/final/vdec.def --lef $(CELL_LEF) --release $(PWR_RELEASE) --out $(PWR_LIST) --check

# every register within reach of a spare group, under the rule of 1.4
pwr-reach: $(PWR_FLOW)/sp_base/vdec.odb
	$(PYTHON) scripts/spare_reach.py --def $(PWR_FLOW)/final/vdec.def --lef $(CELL_LEF) \
	  --dense-um 120 --dense-enforce --report $(PWR_FLOW)/reach.txt

pwr-early: $(PWR_FLOW)/7_detail/vdec.odb $(VIEWS)
	$(PWR_SIGNOFF) --early $(PWR_FLOW)/7_detail/vdec.def --out $(BUILD)/signoff-$(PWR_NAME)-early

pwr-function: $(VIEWS) $(PWR_SRC)/applied
	$(PWR_SIGNOFF) --only $(RELEASED_FUNCTION) --out $(BUILD)/signoff-$(PWR_NAME)-function

# tree figures at ss and ff before repair, hold endpoints by class in both
# modes at ff
pwr-tree: $(PWR_FLOW)/8_cts/vdec.odb scripts/tree_figures.tcl
	@mkdir -p $(PWR)/measure
	for run in func.ss func.ff shift.ff; do \
	  $(PWR_ENV) TREE_MODE=$${run%.*} TREE_CORNER=$${run#*.} TREE_OUT=$(abspath $(PWR)/measure/tree_$$run.txt) \
	    $(LAYOUT) -log $(PWR)/measure/tree_$$run.log scripts/tree_figures.tcl > /dev/null \
	    || { grep tree_figures: $(PWR)/measure/tree_$$run.log; exit 1; }; \
	  cat $(PWR)/measure/tree_$$run.txt; \
	done

PWR_OUT_SPEF := $(PWR_OUT)/parasitics
MEASURE_LIBS := --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# power by group and unit, hold cells by class and clock figures, of a
# routed release and its sign-off run: MEASURE_NAME, MEASURE_CONFIG,
# MEASURE_OUT, MEASURE_FLOW, MEASURE_SDC and MEASURE_DIR
measure:
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/power_groups.py --signoff $(MEASURE_OUT) --config $(MEASURE_CONFIG) \
	  --netlist $(MEASURE_FLOW)/final/vdec.v $(MEASURE_LIBS) --liberty $(MEASURE_OUT)/power/macro0.lib \
	  --out $(MEASURE_DIR)/power.txt
	$(PYTHON) scripts/hold_classes.py --netlist $(MEASURE_FLOW)/final/vdec.v $(MEASURE_LIBS) \
	  --liberty $(MEASURE_OUT)/power/macro0.lib --out $(MEASURE_DIR)/hold.txt
	for corner in ss tt ff; do \
	  spef=$$(case $$corner in ss) echo ss_100C_1v60;; tt) echo tt_025C_1v80;; ff) echo ff_n40C_1v95;; esac); \
	  SDC_FUNC=$(abspath $(MEASURE_SDC)) CLOCK_CORNER=$$corner CLOCK_LAYOUT=$(MEASURE_FLOW)/final/vdec.def \
	    CLOCK_SPEF=$(MEASURE_OUT)/parasitics/$$spef.spef CLOCK_OUT=$(MEASURE_DIR)/clock_$$corner.txt \
	    $(LAYOUT) -log $(MEASURE_DIR)/clock_$$corner.log scripts/clock_figures.tcl > /dev/null \
	    || { grep clock_figures: $(MEASURE_DIR)/clock_$$corner.log; exit 1; }; \
	done
	@cat $(MEASURE_DIR)/clock_ss.txt $(MEASURE_DIR)/clock_tt.txt $(MEASURE_DIR)/clock_ff.txt

irq-measure:
	$(MAKE) measure MEASURE_CONFIG=signoff/vdec_irq.toml MEASURE_OUT=$(IRQ_OUT) MEASURE_FLOW=$(IRQ_FLOW) \
	  MEASURE_SDC=$(IRQ_SRC)/constraints/vdec_func.sdc MEASURE_DIR=$(IRQ)/measure

# Ungated core register bits of every release, from its final netlist. The
# 1.3 layout is not built by make signoff, and its synthesis holds the same
# registers and gates.
GATING_NETLISTS := 1.0:$(FLOW)/final/vdec.v 1.1:$(ECO_FLOW)/final/vdec.v 1.2:$(LP_FLOW)/final/vdec.v \
                   1.3:$(F90_SYNTH)/vdec.v 1.4:$(SP_FLOW)/final/vdec.v 1.5:$(IRQ_FLOW)/final/vdec.v \
                   1.6:$(BUILD)/pwr/flow/final/vdec.v 1.7:$(BUILD)/fix/flow/final/vdec.v

gating-figures:
	@for pair in $(GATING_NETLISTS); do \
	  release=$${pair%%:*}; netlist=$${pair#*:}; \
	  line=$$($(PYTHON) scripts/register_banks.py $$netlist | grep '^register_banks: core_clk:') \
	    || { echo "gating-figures: FAIL, no count for $$release from $$netlist"; exit 1; }; \
	  echo "$$release $${line#register_banks: }"; \
	done

pwr-measure:
	$(MAKE) measure MEASURE_CONFIG=$(PWR_CONFIG).toml MEASURE_OUT=$(PWR_OUT) MEASURE_FLOW=$(PWR_FLOW) \
	  MEASURE_SDC=$(PWR_SRC)/constraints/vdec_func.sdc MEASURE_DIR=$(PWR)/measure

# ----------------------------------------------------------------------------
# Checks of release 1.6
# ----------------------------------------------------------------------------

# the register unit bench on the release's register block, and in 1.7 the
# pacer and listener benches on its tree
pwr-unit: $(PWR_SRC)/applied
	$(MAKE) -f tools/unit.mk regs $(PWR_UNITS) UNIT_DIR=$(PWR)/unit \
	  REGS_TB=$(PWR_SRC)/tests/unit/regs_tb.sv REGS_RTL=$(PWR_SRC)/rtl/vdec_regs.sv \
	  PACER_TB=$(PWR_SRC)/tests/unit/pacer_tb.sv PACER_RTL=$(PWR_SRC)/rtl/vdec_pacer.sv \
	  LISTENER_TB=$(PWR_SRC)/tests/unit/listener_tb.sv \
	  LISTENER_RTL="$(PWR_SRC)/rtl/vdec_listener.sv $(PWR_SRC)/rtl/vdec_slice_buffer.sv"

# each event counter counted across bits 13 and 15 and the wrap
pwr-unit-counters: $(PWR_SRC)/applied
	$(MAKE) -f tools/unit.mk regs_counters REGS_RTL=$(PWR_SRC)/rtl/vdec_regs.sv UNIT_DIR=$(PWR)/unit

# The gating patch changes the common RTL, so the IHP reference is built
# again from the 1.6 tree and timed at slow, 1.08 V, 125 C. Its clock gates
# must be IHP cells with no sky130 cell left, a test that the sky130
# synthesis must fail.
pwr_ihp_cells = { grep -q '^ *sg13g2_slgcp_1 ' $(1) && ! grep -q 'sky130_fd_sc_hd__' $(1); }

pwr-ihp-timing: $(PWR)/synth_ihp/vdec.v $(PWR_SYNTH)/vdec.v
	@$(call pwr_ihp_cells,$(PWR)/synth_ihp/vdec.v) \
	  || { echo "pwr-ihp-timing: FAIL, the IHP reference holds sky130 cells or no sg13g2_slgcp_1"; exit 1; }
	@! $(call pwr_ihp_cells,$(PWR_SYNTH)/vdec.v) \
	  || { echo "pwr-ihp-timing: FAIL, the cell test passes the sky130 synthesis"; exit 1; }
	@echo "pwr-ihp-timing: $$(grep -c '^ *sg13g2_slgcp_1 ' $(PWR)/synth_ihp/vdec.v) sg13g2_slgcp_1 gates, no sky130 cell"
	IHP_NETLIST=$(PWR)/synth_ihp/vdec.v IHP_REPORTS=$(PWR)/synth_ihp/reports \
	  $(LAYOUT) -log $(PWR)/synth_ihp/timing.log scripts/ihp_timing.tcl > /dev/null \
	  || { grep 'ihp timing' $(PWR)/synth_ihp/timing.log; exit 1; }
	@grep 'ihp timing: PASS' $(PWR)/synth_ihp/timing.log

# The routed netlist is traced against the release's IHP reference, and
# again against the 1.5 reference, so that the gating is seen to change no
# cycle at the pixel port, irq or the AHB-Lite read data. In release 1.7 the
# fabric sees a core reset two cycles later than 1.5 does, so its irq and
# read data are compared with its own reference alone.
PWR_TRACE_NETLIST ?= $(PWR_FLOW)/final/vdec.v
PWR_BENCH         := $(addprefix $(PWR_SRC)/,$(filter %.sv %.v,$(shell cat tb/bench.f)))
PWR_TRACE_RUNS    := TRACE_SKY130=$(PWR_TRACE_NETLIST) TRACE_BENCH="$(PWR_BENCH)" TRACE_THREADS=1
PWR_TRACE_TESTS   := workload lost restart
PWR_REGS_TESTS    ?= reset_events
PWR_REFERENCES    := $(PWR)/synth_ihp/vdec.v $(IRQ)/synth_ihp/vdec.v

pwr-trace: $(PWR_TRACE_NETLIST) $(PWR_REFERENCES) $(PWR_SRC)/applied
	$(PWR_TRACE_RUNS) TRACE_IHP=$(PWR)/synth_ihp/vdec.v TRACE_DIR=$(PWR)/trace TRACE_TESTS="$(PWR_TRACE_TESTS)" \
	  $(MAKE) -f tools/sim.mk -j 4 trace
	$(PWR_TRACE_RUNS) TRACE_IHP=$(IRQ)/synth_ihp/vdec.v TRACE_DIR=$(PWR)/trace_1_5 TRACE_TESTS="$(PWR_TRACE_TESTS)" \
	  $(MAKE) -f tools/sim.mk -j 4 trace

pwr-regtrace: $(PWR_TRACE_NETLIST) $(PWR_REFERENCES) $(PWR_SRC)/applied
	$(PWR_TRACE_RUNS) TRACE_IHP=$(PWR)/synth_ihp/vdec.v TRACE_DIR=$(PWR)/regtrace TRACE_TESTS="$(PWR_REGS_TESTS)" \
	  $(MAKE) -f tools/sim.mk -j 4 regtrace
	$(if $(filter 1.6,$(PWR_RELEASE)),$(PWR_TRACE_RUNS) TRACE_IHP=$(IRQ)/synth_ihp/vdec.v TRACE_DIR=$(PWR)/regtrace_1_5 \
	  TRACE_TESTS="$(PWR_REGS_TESTS)" $(MAKE) -f tools/sim.mk -j 4 regtrace)

# The comparison must fail on the first run's IHP trace with irq flipped in
# one cycle, and name that cycle.
PWR_REGS_FIRST := $(firstword $(PWR_REGS_TESTS))

pwr-regtrace-bad: pwr-regtrace
	awk '$$1 == $(IRQ_REGS_FLIP) { $$2 = ($$2 == "1") ? "0" : "1" } 1' \
	  $(PWR)/regtrace/ihp_$(PWR_REGS_FIRST).regs > $(PWR)/regtrace/flipped.regs
	! $(PYTHON) scripts/compare_registers.py $(PWR)/regtrace/sky130_$(PWR_REGS_FIRST).regs \
	  $(PWR)/regtrace/flipped.regs --name flipped > $(PWR)/regtrace/flipped.txt
	@grep 'FAIL, flipped: first difference at cycle $(IRQ_REGS_FLIP),' $(PWR)/regtrace/flipped.txt \
	  || { cat $(PWR)/regtrace/flipped.txt; exit 1; }

# the synthesis against the patched RTL, and the routed database against it
pwr-equiv: $(PWR_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(PWR_SYNTH)/vdec.v EQUIV_DESIGN=$(PWR_CONFIG).design.json EQUIV_NAME=$(PWR_NAME)_synth \
	  $(MAKE) -f tools/equiv.mk equiv

# Scan chains are found in the netlist, and scan_out is left out of the
# proof with scan_en and scan_mode held low. The tree stage copies unit
# gates to its taps (names ending _tapN), which the proof takes as enables.
# The tree stage copies unit gates to the taps, so registers may take copies
# of their clock gates in the proof.
pwr-equiv-routed: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb $(PWR_SYNTH)/vdec.v $(VIEWS)
	EQUIV_NETLIST=$(PWR_FLOW)/$(PWR_STAGE)/vdec.odb EQUIV_SYNTH=$(PWR_SYNTH) \
	  EQUIV_DESIGN=$(PWR_CONFIG).design.json EQUIV_NAME=$(PWR_NAME)_routed EQUIV_CLONED=1 \
	  $(MAKE) -f tools/equiv.mk equiv

# The RTL and benches must be those of 1.5 with the release's patches alone.
# The copy must differ from 1.5 before the patches are taken back out, or
# the comparison would show nothing.
PWR_TREE_COPY := $(PWR)/tree_check

pwr-tree-check: $(PWR_SRC)/applied $(IRQ_SRC)/applied
	rm -rf $(PWR_TREE_COPY)
	cp -r $(PWR_SRC) $(PWR_TREE_COPY)
	! diff -r -q -x applied $(IRQ_SRC) $(PWR_TREE_COPY) > /dev/null
	$(foreach patch,$(call reverse,$(PWR_PATCHES)),patch -R -p1 -s -d $(PWR_TREE_COPY) < $(patch);)
	@diff -r -q -x applied $(IRQ_SRC) $(PWR_TREE_COPY) \
	  && echo "pwr-tree-check: the $(PWR_RELEASE) tree is that of 1.5 with $(PWR_PATCHES) alone" \
	  || { echo "pwr-tree-check: FAIL, the $(PWR_RELEASE) tree differs from 1.5 beyond $(PWR_PATCHES)"; exit 1; }

reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

# hand-off views of the release, whose abstract must be that of 1.4 (for
# 1.6) or of 1.0, whose outline and pins every release has kept (for 1.7)
pwr-handoff: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb
	$(PWR_SDC) $(MAKE) handoff FLOW=$(PWR_FLOW) HANDOFF=$(PWR)/handoff HANDOFF_STAGE=$(PWR_STAGE)
	$(MAKE) $(PWR_ABSTRACT)
	$(PYTHON) scripts/compare_abstract.py $(if $(filter sp-handoff,$(PWR_ABSTRACT)),$(SP)/handoff,$(HANDOFF))/vdec.lef \
	  $(PWR)/handoff/vdec.lef

# pix_ready and s_axis_tvalid at the gate enables, in both netlists even
# when the first fails
# The tree stage copies the listener's gate to the taps that its registers
# reach, and s_axis_tvalid may reach those copies in the final netlist.
pwr-gate-enables: $(PWR_SYNTH)/vdec.v $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb
	@status=0; \
	$(PYTHON) scripts/gate_enables.py --netlist $(PWR_SYNTH)/vdec.v $(GATE_ENABLES) || status=1; \
	copies=$$(grep -o 'u_listener\.u_clock_gate\.u_gate_tap[0-9]*' $(PWR_FLOW)/final/vdec.v | sort -u \
	  | sed 's/^/--expect s_axis_tvalid=/'); \
	$(PYTHON) scripts/gate_enables.py --netlist $(PWR_FLOW)/final/vdec.v $(GATE_ENABLES) $$copies || status=1; \
	exit $$status

# every ungated bank of the routed netlist, with its reason
pwr-banks: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb
	@mkdir -p $(PWR)/measure
	$(PYTHON) scripts/register_banks.py $(PWR_FLOW)/final/vdec.v --csv $(PWR)/measure/banks_final.csv \
	  --reasons $(PWR_BANK_REASONS)

# figures at ss and ff and clock slack on the sign-off's parasitics, the
# floorplan and scan check of the final layout, and scan shift through every
# chain of the final netlist
pwr-routed-checks: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb
	$(PWR_ENV) FIGURES_STAGE=$(PWR_STAGE) FIGURES_CORNER=ss FIGURES_LAYERS=1 FIGURES_SPEF_DIR=$(PWR_OUT_SPEF) \
	  $(LAYOUT) -log $(PWR_FLOW)/figures_ss.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(PWR_FLOW)/figures_ss.log; exit 1; }
	$(PWR_ENV) FIGURES_STAGE=$(PWR_STAGE) FIGURES_CORNER=ff FIGURES_SPEF_DIR=$(PWR_OUT_SPEF) \
	  $(LAYOUT) -log $(PWR_FLOW)/figures_ff.log scripts/layout_figures.tcl > /dev/null \
	  || { grep layout_figures: $(PWR_FLOW)/figures_ff.log; exit 1; }
	@cat $(PWR_FLOW)/figures/ss.txt $(PWR_FLOW)/figures/ff.txt
	$(PWR_ENV) FIGURES_STAGE=$(PWR_STAGE) FIGURES_CORNER=ss FIGURES_SPEF_DIR=$(PWR_OUT_SPEF) \
	  $(LAYOUT) -log $(PWR_FLOW)/slack_ss.log scripts/clock_slack.tcl > /dev/null \
	  || { grep clock_slack: $(PWR_FLOW)/slack_ss.log; exit 1; }
	@cat $(PWR_FLOW)/figures/ss.slack.txt
	$(PWR_ENV) CHECK_LAYOUT=$(PWR_FLOW)/final/vdec.def CHECK_RELEASED_DEF=$(PWR_RELEASED)/final/vdec.def \
	  $(LAYOUT) -log $(PWR_FLOW)/check_floorplan_final.log scripts/check_floorplan.tcl
	$(PYTHON) scripts/scan_shift.py --netlist $(PWR_FLOW)/final/vdec.v \
	  --chains $(PWR_FLOW)/6_scan_stitch.chains --out $(BUILD)/sim_checks/scan_$(PWR_NAME)_final

pwr-picture: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(PWR_FLOW)) PICTURE_STAGE=$(PWR_STAGE) PICTURE_WIDTH=900 \
	  PICTURE_SPARES=1 PICTURE_TRUNK=1 PICTURE_FILE=$(abspath $(PWR_PICTURE)) openroad -exit -no_splash flow/picture.tcl

# Checks of release 1.7 alone. No fabric register may take the core-reset
# state as data unsynchronized, in the synthesis and the final netlist, and
# the check must fail on the 1.5 synthesis. Lane counts other than four are
# refused at elaboration.
RESET_USES := $(PYTHON) scripts/reset_data_uses.py \
  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --liberty $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib

pwr-reset-uses: $(PWR_SYNTH)/vdec.v $(VIEWS)
	$(RESET_USES) $(PWR_SYNTH)/vdec.v

pwr-reset-uses-final: $(PWR_FLOW)/$(PWR_STAGE)/vdec.odb
	$(RESET_USES) $(PWR_FLOW)/final/vdec.v

pwr-reset-uses-bad: $(IRQ_SYNTH)/vdec.v $(VIEWS)
	$(RESET_USES) $(IRQ_SYNTH)/vdec.v > $(PWR)/reset_uses_1_5.txt; \
	  test $$? -eq 1 || { cat $(PWR)/reset_uses_1_5.txt; echo "pwr-reset-uses-bad: FAIL, the 1.5 synthesis passes"; exit 1; }
	@tail -1 $(PWR)/reset_uses_1_5.txt

pwr-lanes: $(PWR_SRC)/applied $(IRQ_SRC)/applied
	bash scripts/lanes_refused.sh $(PWR_SRC)/rtl
	! bash scripts/lanes_refused.sh $(IRQ_SRC)/rtl > $(PWR)/lanes_1_5.txt 2>&1
	@echo "pwr-lanes: the 1.5 tree fails the check"

# Release 1.6 is signed off with the project's checks of its layout. The
# frozen table compares with the 1.4 final DEF, and the traces read the 1.5
# IHP reference, so those are built first by make signoff.
pwr-signoff: pwr-route $(PWR_SYNTH)/vdec.v $(PWR)/synth_ihp/vdec.v $(VIEWS) $(PWR_SRC)/applied
	$(PWR_SIGNOFF) --out $(PWR_OUT); status=$$?; \
	  $(MAKE) -k pwr-routed-checks pwr-reach pwr-list-check pwr-equiv-routed pwr-tree-check pwr-unit pwr-unit-counters \
	    pwr-ihp-timing pwr-trace pwr-regtrace pwr-regtrace-bad pwr-gate-enables pwr-banks pwr-handoff \
	    pwr-measure $(PWR_CHECKS) || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/synth_ihp $(FLOW) $(BUILD)/stamps $(BUILD)/views $(ECO) $(LP) $(F90) $(SP) $(SPT) $(IRQ) \
	  $(BUILD)/pwr $(BUILD)/fix

FORCE:

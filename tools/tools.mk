# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ----------------------------------------------------------------------------

THREADS       ?= 8

# synthesis
SYNTHESIS     := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_ECO     := tools/synth_eco.tcl
SYNTH_REF     := gatesyn ref

# placement and routing
LAYOUT        := laypnr -exit -no_splash -threads $(THREADS)
LAYOUT_HOOKS  := tools/pnr_hooks.tcl

# four-state simulation
SIMULATOR     := poppy sim

# equivalence
EQUIVALENCE   := eqcheck

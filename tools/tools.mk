# ============================================================================
# tools.mk
# Commands that run each step of the flow
# ============================================================================

THREADS          := 8

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH            := gatesyn tools/synth.tcl
SYNTH_EFFORT     := medium
SYNTH_LEAK_PRICE := 0.04
SYNTH_VERSION    := $(shell gatesyn --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Runs the OpenROAD scripts of flow/ one stage a session
LAYOUT           := laypnr -threads $(THREADS) -no_splash -no_init -exit
LAYOUT_VERSION   := $(shell laypnr -version 2>/dev/null)

# ----------------------------------------------------------------------------
# Environment of the synthesis script
# ----------------------------------------------------------------------------

synth_env = THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) LEAK_PRICE=$(SYNTH_LEAK_PRICE)

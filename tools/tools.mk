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

# Options of the tree builder beyond OpenROAD's. The limit on skew keeps
# port registers near the mean arrival, which sign-off holds to 30 ps on
# this kit.
CLOCK_TREE_OPTIONS := -max_skew 40

# Flat timing of both levels' netlists and parasitics (checks/flat_timing.sh)
FLAT_TIMER       := laypnr -no_splash -no_init -exit

# The trunk's layers as net rules
TRUNK_ROUTING    := tools/trunk_routing.tcl

# Extraction into the timer and the routed repair round
EXTRACTION       := tools/extraction.tcl

# ----------------------------------------------------------------------------
# Open tools
# ----------------------------------------------------------------------------

# GDS merge and layout pictures
KLAYOUT          := klayout
KLAYOUT_VERSION  := $(shell klayout -v 2>/dev/null)
PICTURE          := openroad -no_splash -no_init -exit

# Extraction with the cut layers' resistance, which laypnr's leaves out
VIA_EXTRACTION   := openroad -no_splash -no_init -exit

# ----------------------------------------------------------------------------
# Environment of the scripts
# ----------------------------------------------------------------------------

synth_env  = THREADS=$(THREADS) EFFORT=$(SYNTH_EFFORT) LEAK_PRICE=$(SYNTH_LEAK_PRICE)
layout_env = CLOCK_TREE_OPTIONS='$(CLOCK_TREE_OPTIONS)' TRUNK_ROUTING=$(TRUNK_ROUTING) EXTRACTION=$(EXTRACTION) \
             VIA_EXTRACTION='$(VIA_EXTRACTION)'

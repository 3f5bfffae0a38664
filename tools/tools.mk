# ============================================================================
# tools.mk : tool commands and thread counts of the flow
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis, place and route, simulation, equivalence
# ----------------------------------------------------------------------------

SYNTH    = gatesyn tools/synth.tcl
PNR      = laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_LOG  = -log
SIM      = poppy sim
EQUIV    = eqcheck --config

# ----------------------------------------------------------------------------
# Open tools
# ----------------------------------------------------------------------------

# Pictures come from OpenROAD's own viewer, since the router draws none.
VIEW     = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
PYTHON  ?= python3

# ============================================================================
# tools.mk    Tools that run each flow step
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(SYNTHESIZE) top=T sdc=SDC out=DIR [param=N=V] [blackbox=M] FILES
SYNTHESIZE   = gatesyn tools/synth.tcl threads=$(THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Runs one stage script of flow/ in the router; its own commands, where a
# stage needs them, are in the hooks below.
PLACE_ROUTE  = laypnr -exit
FLOW_HOOKS   = $(CURDIR)/tools/hooks

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIMULATOR    = poppy
# Builds a testbench program from Verilator's options
SIMULATOR_BUILD = poppy verilate
EQUIVALENCE  = eqcheck

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state gate-level run from X, with the cells' timing left out; the
# testbench's top module follows
FOUR_STATE_SIM = poppy sim -nospecify --threads $(THREADS) --top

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

# $(call BENCH_BUILD,TOP,DIR,SOURCES) builds the program DIR/TOP of the
# testbench TOP, with X resolved to random values and warnings kept
BENCH_BUILD  = $(SIMULATOR_BUILD) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
               --timescale 1ns/1ps --x-initial unique --x-assign unique --top-module $(1) -j $(THREADS) \
               --Mdir $(2) -o $(1) $(3)

# $(call BENCH_RANDOM,N): plusargs of a run from random start state N
BENCH_RANDOM = +verilator+rand+reset+2 +verilator+seed+$(1)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state gate-level run from X, with the cells' timing left out; the
# testbench's top module follows
FOUR_STATE_SIM = poppy sim -nospecify --threads $(THREADS) --top

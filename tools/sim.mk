# Simulator commands

POPPY ?= poppy
THREADS ?= 4

# Run a testbench in four states from unknown registers: top, sources, log, plusargs. The kit's cell
# models run without their timing blocks, and the SRAM models take their functional view.
four_state_run = $(POPPY) sim --threads $(THREADS) -DFUNCTIONAL -DDFE_FB_TAPS=$(FB_TAPS) -nospecify --top $(1) $(2) $(4) > $(3) 2>&1

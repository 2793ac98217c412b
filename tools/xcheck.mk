# four-state reset check: the simulator, with the kit's memory models
XCHECK_SIM_EXE ?= poppy
xcheck_sim = $(XCHECK_SIM_EXE) sim --top vpe_xcheck_tb +define+FUNCTIONAL $(1)

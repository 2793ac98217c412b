# scan shift simulation: cell models from Liberty by synthesis, and the simulator
SCAN_MODELS_EXE ?= gatesyn
SCAN_SIM_EXE ?= poppy

scan_models = $(SCAN_MODELS_EXE) models --lib $(1) -o $(2)
scan_sim = $(SCAN_SIM_EXE) sim --top scan_tb $(addprefix -D,$(2)) $(1)

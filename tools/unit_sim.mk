# unit benches: the simulator, at a pinned thread count
UNIT_SIM_EXE ?= poppy

# top, threads, seed, sources and options
unit_sim = $(UNIT_SIM_EXE) sim --top $(1) --threads $(2) --build-threads $(2) --seed $(3) $(4)

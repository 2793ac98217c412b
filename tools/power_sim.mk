# cell models, gate-level simulation, netlist export and the power timer
POWER_MODELS_EXE ?= gatesyn
POWER_SIM_EXE ?= poppy
POWER_TIMER_EXE ?= openroad

power_models = $(POWER_MODELS_EXE) models --lib $(1) -o $(2)

# registers start at 0 as in a two-state run, because from X the bench sees pix_ready unknown before
# the reset has reached the port register
power_sim = $(POWER_SIM_EXE) sim -f $(1) --top $(2) --timescale 1ns/1ps --x-initial 0 --threads $(3) \
	--activity $(4) --activity-scope $(5) $(6)

power_export = $(PNR_EXE) -exit $(1)

# laypnr's report_power gives the flops half the clock-pin internal power that the sign-off check
# and openroad give (2.5 against 5.1 uW for an idle flop of 1.1), so openroad runs the timer on a
# DEF of the stage
power_timer = $(POWER_TIMER_EXE) -threads $(2) -exit $(1)

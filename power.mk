POWER_HOME ?= $(REPO)
include $(POWER_HOME)/tools/power_sim.mk

POWER_SCRIPTS = $(POWER_HOME)/flow/scripts
POWER_WORK ?= $(REPORTS)/power
POWER_BENCH_TOP ?= vpe_tb
POWER_PLUSARGS ?= +test=workload +period_ns=8.474
POWER_SIM_TIMEOUT ?= 900
POWER_CLOCK ?= clk_core
POWER_SDC ?= $(RESULTS)/$(STAGE).sdc
POWER_SPEF ?= $(if $(filter 6_final,$(STAGE)),$(RESULTS)/6_final.spef)
POWER_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
POWER_CELL_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: power-activity power-report power-breakdown
power-activity: $(POWER_WORK)/$(STAGE).saif

power-report: $(REPORTS)/$(STAGE)_power.txt
	cat $<

# netlist for the simulator and DEF for the timer, without fill cells
$(POWER_WORK)/$(STAGE).v $(POWER_WORK)/$(STAGE).def &: $(RESULTS)/$(STAGE).odb $(POWER_SCRIPTS)/power_export.tcl
	mkdir -p $(POWER_WORK) $(LOGS)
	POWER_DB=$< POWER_NETLIST=$(POWER_WORK)/$(STAGE).v POWER_DEF=$(POWER_WORK)/$(STAGE).def \
		$(call power_export,$(POWER_SCRIPTS)/power_export.tcl) > $(LOGS)/$(STAGE)_power_export.log 2>&1 \
		|| (tail -20 $(LOGS)/$(STAGE)_power_export.log; false)

$(POWER_WORK)/cells.v: $(POWER_CELL_LIB)
	mkdir -p $(POWER_WORK)
	$(call power_models,$<,$@)

$(POWER_WORK)/$(STAGE).f: $(DESIGN_JSON) $(POWER_WORK)/cells.v $(POWER_WORK)/$(STAGE).v $(POWER_SCRIPTS)/power_files.py
	python3 $(POWER_SCRIPTS)/power_files.py --design $(DESIGN_JSON) --repo $(REPO) --bench-top $(POWER_BENCH_TOP) \
		--out $@ $(POWER_WORK)/cells.v $(REPO)/tests/models/sg13g2_slgcp_1.sv $(POWER_WORK)/$(STAGE).v

# the workload on the stage's netlist; the check fails on a failed bench or a dump that misses cycles,
# and writes the copy of the activity that the timer reads
$(POWER_WORK)/$(STAGE).saif: $(POWER_WORK)/$(STAGE).f $(POWER_SCRIPTS)/power_activity.py $(POWER_SCRIPTS)/power_saif.py
	rm -f $(POWER_WORK)/$(STAGE)_sim.saif
	cd $(POWER_WORK) && timeout $(POWER_SIM_TIMEOUT) taskset -c $(CPUS) \
		$(call power_sim,$<,$(POWER_BENCH_TOP),$(NUM_CORES),$(STAGE)_sim.saif,$(POWER_BENCH_TOP).dut,$(POWER_PLUSARGS)) \
		> $(LOGS)/$(STAGE)_power_sim.log 2>&1 || (tail -20 $(LOGS)/$(STAGE)_power_sim.log; false)
	python3 $(POWER_SCRIPTS)/power_activity.py --log $(LOGS)/$(STAGE)_power_sim.log --saif $(POWER_WORK)/$(STAGE)_sim.saif \
		--scope $(POWER_BENCH_TOP)/dut --clock $(POWER_CLOCK) --out $@.tmp
	mv $@.tmp $@

$(REPORTS)/$(STAGE)_power.txt: $(POWER_WORK)/$(STAGE).saif $(POWER_WORK)/$(STAGE).def $(POWER_SDC) $(POWER_SPEF) \
		$(POWER_SCRIPTS)/power_report.tcl $(POWER_SCRIPTS)/power_breakdown.py
	POWER_LIBS="$(TYP_LIB_FILES)" POWER_LEFS="$(POWER_LEFS)" POWER_DEF=$(POWER_WORK)/$(STAGE).def \
		POWER_SDC=$(POWER_SDC) POWER_SPEF=$(POWER_SPEF) POWER_RC=$(PLATFORM_DIR)/setRC.tcl \
		POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_BENCH_TOP)/dut POWER_INSTANCES=$(POWER_WORK)/$(STAGE)_instances.json \
		taskset -c $(CPUS) $(call power_timer,$(POWER_SCRIPTS)/power_report.tcl,$(NUM_CORES)) \
		> $(LOGS)/$(STAGE)_power_timer.log 2>&1 || (tail -20 $(LOGS)/$(STAGE)_power_timer.log; false)
	python3 $(POWER_SCRIPTS)/power_breakdown.py --instances $(POWER_WORK)/$(STAGE)_instances.json \
		--netlist $(POWER_WORK)/$(STAGE).v --liberty $(TYP_LIB_FILES) --saif $< --scope $(POWER_BENCH_TOP)/dut \
		--timer-log $(LOGS)/$(STAGE)_power_timer.log --title "$(STAGE) of $(RESULTS), workload activity" --out $@.tmp > /dev/null
	mv $@.tmp $@

# the same breakdown of the sign-off power check's own table, for example
# make power-breakdown SIGNOFF_POWER_TABLE=build/signoff/vpe-eco/power/instances.tsv NETLIST=.../6_final.v
POWER_BREAKDOWN_OUT ?= $(REPORTS)/signoff_power_breakdown.txt
power-breakdown:
	test -n "$(SIGNOFF_POWER_TABLE)" -a -n "$(NETLIST)"
	mkdir -p $(dir $(POWER_BREAKDOWN_OUT))
	python3 $(POWER_SCRIPTS)/power_breakdown.py --instances $(SIGNOFF_POWER_TABLE) --netlist $(NETLIST) \
		--liberty $(TYP_LIB_FILES) --title "sign-off power table $(SIGNOFF_POWER_TABLE)" --out $(POWER_BREAKDOWN_OUT)

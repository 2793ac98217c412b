REPO := $(CURDIR)
include tools/tools.mk

DESIGN := vpe
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
BUILD ?= $(REPO)/build
FLOW_VARIANT ?= base
WORK := $(BUILD)/$(DESIGN)
RESULTS := $(WORK)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
VIEWS := $(WORK)/views

# threads, pinned
NUM_CORES ?= 8
CPUS ?= 0-7

RTL_TOP ?= rtl/vpe.sv
RTL_PACKAGES ?= $(sort $(wildcard rtl/*_pkg.sv))
RTL_FILES ?= $(RTL_PACKAGES) $(RTL_TOP) $(filter-out $(RTL_TOP) $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/vpe_func.sdc
SDC_SHIFT := constraints/vpe_shift.sdc

# hook scripts of the scan and clock tree steps that a trial run may leave out, for example
# make place LEAVE_OUT="scan_swap scan_stitch"
LEAVE_OUT ?=

include flow/config.mk

PNR_FLOW = taskset -c $(CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(REPO)/flow/config.mk REPO=$(REPO) WORK_HOME=$(WORK) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) LEAVE_OUT="$(LEAVE_OUT)"
FLOW = $(PNR_FLOW) FLOW_VARIANT=$(FLOW_VARIANT) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place cts groute route final views view-files eco clean
all: views

synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cd $(REPO) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" \
		SYNTH_DIR=$(RESULTS) SYNTH_SDC=$(SDC_FUNC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_CORES) \
		taskset -c $(CPUS) $(synth_command) > $(LOGS)/1_1_synth.log 2>&1 || (tail -30 $(LOGS)/1_1_synth.log; false)
	mv $(RESULTS)/$(DESIGN).v $@
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	# the layout flow is told that the netlist is old, so a new one clears every later stage
	rm -f $(RESULTS)/1_synth.* $(RESULTS)/[2-6]_*

floorplan: synth
	$(FLOW) floorplan

place: floorplan
	$(FLOW) place

cts: place
	$(FLOW) cts
	$(MAKE) --no-print-directory $(LOGS)/4_2_shift_hold.log

# hold of the scan chain ends in shift, which the flow's functional constraints do not time,
# repaired on the clock tree's database before routing
$(LOGS)/4_2_shift_hold.log: $(RESULTS)/4_1_cts.odb $(SDC_SHIFT) flow/scripts/shift_hold.tcl
	cd $(REPO) && PLATFORM_DIR=$(PLATFORM_DIR) SHIFT_DB=$(RESULTS)/4_cts.odb SHIFT_SDC=$(SDC_SHIFT) \
		taskset -c $(CPUS) $(PNR_EXE) -threads $(NUM_CORES) -exit flow/scripts/shift_hold.tcl > $@.tmp 2>&1 \
		|| (tail -30 $@.tmp; false)
	mv $@.tmp $@

groute: cts
	$(FLOW) grt

route: groute
	$(FLOW) route

final: route
	$(FLOW) finish

# hand-off views; each corner's timing model is written in a session of its own, since with
# several corners loaded every model gets the slow corner's clock-to-output
views: final
	$(MAKE) --no-print-directory view-files

# the hand-off views of a saved final layout, for example make view-files FLOW_VARIANT=eco
view-files:
	test -f $(RESULTS)/6_final.sdc || cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	mkdir -p $(VIEWS)
	# the flow writes the final constraints with the slow library named in set_driving_cell,
	# which a session with one other corner cannot read
	sed -i 's/ -library [^ ]*//' $(RESULTS)/6_final.sdc
	for corner in slow typ fast; do \
		$(FLOW) CORNERS=$$corner do-generate_abstract || exit 1; \
		cp $(RESULTS)/$(DESIGN)_$$corner.lib $(VIEWS)/ ; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS)/
	# the abstract leaves the reserved Metal5 tracks open for the chip
	cd $(REPO) && ABSTRACT_DB=$(RESULTS)/6_final.odb ABSTRACT_LEF_IN=$(RESULTS)/$(DESIGN).lef ABSTRACT_LEF_OUT=$(VIEWS)/$(DESIGN).lef \
		$(PNR_EXE) -exit flow/scripts/abstract_lef.tcl > $(LOGS)/abstract_lef.log 2>&1 || (tail -20 $(LOGS)/abstract_lef.log; false)

# timing ECO on the routed database, written as a flow variant of its own; a database is written
# only where the final layout misses setup, hold, slew, capacitance or fanout, or with ECO_FORCE=1
ECO_VARIANT ?= eco
ECO_RESULTS := $(WORK)/results/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_REPORTS := $(WORK)/reports/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
ECO_LOGS := $(WORK)/logs/$(PLATFORM)/$(DESIGN)/$(ECO_VARIANT)
# the ECO repairs against the sign-off's own extraction of the final layout
ECO_PARASITICS ?= $(BUILD)/signoff/$(DESIGN)-parasitics

eco: final
	cd $(REPO) && signoff run signoff/$(DESIGN).toml --only parasitics -j $(NUM_CORES) -D layout=$(FLOW_VARIANT) --out $(ECO_PARASITICS) \
		> $(ECO_PARASITICS).log 2>&1 || (tail -20 $(ECO_PARASITICS).log; false)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_*
	cd $(REPO) && PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc \
		ECO_SPEF=$(RESULTS)/6_final.spef ECO_SIGNOFF_SPEF=$(ECO_PARASITICS)/parasitics \
		ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
		taskset -c $(CPUS) $(PNR_EXE) -threads $(NUM_CORES) -exit flow/scripts/eco.tcl > $(ECO_LOGS)/6_eco.log 2>&1 \
		|| (tail -30 $(ECO_LOGS)/6_eco.log; false)
	grep "FLW-096" $(ECO_LOGS)/6_eco.log
	if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then $(PNR_FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds; fi

clean:
	rm -rf $(WORK)

# layout pictures of a saved stage, for example make picture STAGE=3_place
STAGE ?= 3_place
.PHONY: def picture readme-picture
def: $(RESULTS)/$(STAGE).def

# a DEF newer than its database is kept, so that the final step's 6_final.def, which sign-off reads, stays as written
$(RESULTS)/%.def: $(RESULTS)/%.odb
	LAYOUT_ODB=$< LAYOUT_DEF=$@ $(PNR_EXE) -exit flow/scripts/export_def.tcl > $(LOGS)/$*_def.log 2>&1

picture: def
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" LAYOUT_DEF=$(RESULTS)/$(STAGE).def \
		LAYOUT_PNG=$(REPORTS)/$(STAGE).png QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -exit flow/scripts/picture.tcl > $(LOGS)/$(STAGE)_picture.log 2>&1

# the README's picture of the final layout, committed
readme-picture: $(RESULTS)/6_final.def
	mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MACROS="$(SRAM_MACROS)" LAYOUT_DEF=$(RESULTS)/6_final.def \
		LAYOUT_PNG=$(REPO)/doc/images/vpe_layout.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
		$(VIEWER_EXE) -exit flow/scripts/picture.tcl > $(LOGS)/readme_picture.log 2>&1
	rm -f $(REPO)/doc/images/vpe_layout_grid.png

include ci.mk
include signoff.mk

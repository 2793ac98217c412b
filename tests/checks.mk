# the project's own layout checks and the bridge's unit bench: make -f tests/checks.mk rules floorplan-check rules-bad abstract-bad floorplan-bad models-check models-bad sdc-check sdc-bad abstract-compare abstract-compare-bad bridge-unit bridge-unit-bad reset-domains reset-domains-bad
REPO ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(REPO)/tools/tools.mk
include $(REPO)/tools/unit_sim.mk
include $(REPO)/flow/config.mk

RESULTS ?= $(REPO)/build/vpe/results/ihp-sg13g2/vpe/base
REPORTS ?= $(REPO)/build/vpe/reports/ihp-sg13g2/vpe/base
ROUTED_DB ?= $(RESULTS)/6_final.odb
ABSTRACT_LEF ?= $(REPO)/build/vpe/views/vpe.lef
VIEWS ?= $(REPO)/build/vpe/views
CASES ?= $(REPO)/build/scan/cases
PNR = $(PNR_EXE) -exit
RUN = cd $(REPO) &&
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)

.PHONY: rules rules-bad abstract-bad floorplan-check placed-check spares-bad floorplan-bad models-check models-bad sdc-check sdc-bad abstract-compare abstract-compare-bad \
	bridge-unit bridge-unit-bad reset-domains reset-domains-bad

rules:
	$(RUN) RULES_DB=$(ROUTED_DB) ABSTRACT_LEF=$(ABSTRACT_LEF) RULES_REPORT=$(REPORTS)/rules_report.txt $(PNR) flow/scripts/rules_report.tcl

floorplan-check:
	$(RUN) CHECK_DB=$(RESULTS)/2_floorplan.odb CHECK_STAGE=floorplan $(PNR) tests/floorplan_check.tcl; \
	floorplan=$$?; \
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_STAGE=placed $(PNR) tests/floorplan_check.tcl && test $$floorplan -eq 0

# the placement part of the check on a later layout, for example an ECO's
placed-check:
	$(RUN) CHECK_DB=$(ROUTED_DB) CHECK_STAGE=placed $(PNR) tests/floorplan_check.tcl

# the spare list of a metal-only change, against its layout: a used spare left off the list and an
# open one put on it must each be refused
spares-bad:
	mkdir -p $(CASES)
	sed 1d $(SPARES_USED) > $(CASES)/spares_unlisted.txt
	$(RUN) ! CHECK_DB=$(ROUTED_DB) CHECK_STAGE=placed SPARES_USED=$(CASES)/spares_unlisted.txt $(PNR) tests/floorplan_check.tcl \
		> $(CASES)/spares_unlisted.out
	grep -q "^FAIL spare cells: .*$$(head -1 $(SPARES_USED))/[A-Z0-9_]* \(not tied\|drives a load\)" $(CASES)/spares_unlisted.out
	{ cat $(SPARES_USED); echo spare_0_inv_2; } > $(CASES)/spares_open.txt
	$(RUN) ! CHECK_DB=$(ROUTED_DB) CHECK_STAGE=placed SPARES_USED=$(CASES)/spares_open.txt $(PNR) tests/floorplan_check.tcl \
		> $(CASES)/spares_open.out
	grep -q "^FAIL spare cells: .*spare_0_inv_2 listed as used but open" $(CASES)/spares_open.out

# each bad case plants violations into a copy and must be refused
rules-bad:
	mkdir -p $(CASES)
	$(RUN) GOOD_DB=$(ROUTED_DB) BAD_DB=$(CASES)/rules_bad.odb $(PNR) tests/cases/rules_bad.tcl
	$(RUN) ! RULES_DB=$(CASES)/rules_bad.odb ABSTRACT_LEF=$(ABSTRACT_LEF) RULES_REPORT=$(CASES)/rules_bad.txt $(PNR) flow/scripts/rules_report.tcl
	grep -q "tracks: net VSS" $(CASES)/rules_bad.txt
	grep -q "^  trunk:" $(CASES)/rules_bad.txt
	grep -q "^  padding:" $(CASES)/rules_bad.txt

abstract-bad:
	mkdir -p $(CASES)
	$(RUN) GOOD_DB=$(ROUTED_DB) GOOD_LEF=$(ABSTRACT_LEF) BAD_LEF=$(CASES)/abstract_bad.lef $(PNR) tests/cases/abstract_bad.tcl
	$(RUN) ! RULES_DB=$(ROUTED_DB) ABSTRACT_LEF=$(CASES)/abstract_bad.lef RULES_REPORT=$(CASES)/abstract_bad.txt $(PNR) flow/scripts/rules_report.tcl
	grep -q "^  abstract: obstruction Metal3 .* in the keep-out" $(CASES)/abstract_bad.txt
	grep -q "^  abstract: obstruction Metal5 .* of the reserved track" $(CASES)/abstract_bad.txt
	grep -q "^  abstract: overlap outline .* covers the keep-out" $(CASES)/abstract_bad.txt

floorplan-bad:
	mkdir -p $(CASES)
	$(RUN) GOOD_DB=$(RESULTS)/3_place.odb BAD_DB=$(CASES)/floorplan_bad.odb $(PNR) tests/cases/floorplan_bad.tcl
	$(RUN) ! CHECK_DB=$(CASES)/floorplan_bad.odb CHECK_STAGE=placed $(PNR) tests/floorplan_check.tcl > $(CASES)/floorplan_bad.txt
	grep -q "FAIL keep-out holds no cells" $(CASES)/floorplan_bad.txt
	grep -q "FAIL nine macros" $(CASES)/floorplan_bad.txt
	grep -q "FAIL eight chains" $(CASES)/floorplan_bad.txt
	grep -q "arrives inverted" $(CASES)/floorplan_bad.txt
	grep -q "FAIL scan_en tree.* 1 inverted" $(CASES)/floorplan_bad.txt
	grep -q "FAIL flip-flops without scan: .*(bad_loose_flop)" $(CASES)/floorplan_bad.txt

# timing models against the routed layout, one session for each mode, corner and side
MODELS ?= $(VIEWS)
MODEL_MODES ?= func shift
MODEL_CORNERS ?= slow fast
MODELS_WORK ?= $(REPORTS)/models_check

models-check:
	rm -rf $(MODELS_WORK)
	mkdir -p $(MODELS_WORK)
	for mode in $(MODEL_MODES); do \
		for corner in $(MODEL_CORNERS); do \
			if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
			for side in full model; do \
				log=$(MODELS_WORK)/$${mode}_$${corner}_$$side.log; \
				$(RUN) COMPARE_SIDE=$$side COMPARE_MODE=$$mode COMPARE_CORNER=$$corner COMPARE_DIR=$(MODELS_WORK) \
					COMPARE_SDC=tests/views/compare_$$mode.sdc COMPARE_LIBS="$$libs" COMPARE_DB=$(ROUTED_DB) \
					COMPARE_SPEF=$(VIEWS)/vpe_$$corner.spef COMPARE_MODEL=$(MODELS)/vpe_$${mode}_$$corner.lib \
					$(PNR) tests/views/compare_models.tcl > $$log 2>&1 || tail -5 $$log; \
			done; \
		done; \
	done
	$(RUN) COMPARE_SIDE=table COMPARE_MODES="$(MODEL_MODES)" COMPARE_CORNERS="$(MODEL_CORNERS)" COMPARE_DIR=$(MODELS_WORK) \
		COMPARE_REPORT=$(MODELS_WORK)/models_check.txt $(PNR) tests/views/compare_models.tcl

models-bad:
	mkdir -p $(CASES)/models
	$(RUN) GOOD_LIB=$(MODELS)/vpe_shift_fast.lib BAD_LIB=$(CASES)/models/vpe_shift_fast.lib $(PNR) tests/cases/models_bad.tcl
	! $(MAKE) --no-print-directory -f $(REPO)/tests/checks.mk models-check MODELS=$(CASES)/models MODEL_MODES=shift MODEL_CORNERS=fast \
		MODELS_WORK=$(CASES)/models_check > $(CASES)/models_bad.txt 2>&1
	grep -q "^FAIL shift fast scan_in\[1\] hold: " $(CASES)/models_bad.txt
	grep -q "^FAIL shift fast scan_out\[0\] max: " $(CASES)/models_bad.txt
	grep -q "^models check: FAIL" $(CASES)/models_bad.txt

# SDC views timed alone, one session for each mode and corner, against the sign-off report's worst slacks.
# The sign-off directory is hidden under an empty mount, so that a view that still needs its procedure file fails
SIGNOFF_REPORT ?= $(REPO)/build/signoff/vpe/report.json
SDC_VIEWS ?= $(VIEWS)
SDC_MODES ?= func shift
SDC_CORNERS ?= slow fast
SDC_WORK ?= $(REPORTS)/sdc_check
HIDE_SIGNOFF = unshare --mount --propagation private sh -c 'mount -t tmpfs -o size=1m,mode=0555 none /opt/signoff && exec "$$@"' sh

sdc-check:
	rm -rf $(SDC_WORK)
	mkdir -p $(SDC_WORK)
	for mode in $(SDC_MODES); do \
		for corner in $(SDC_CORNERS); do \
			if [ $$corner = slow ]; then libs="$(SLOW_LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
			log=$(SDC_WORK)/vpe_$${mode}_$$corner.log; \
			CHECK_SIDE=time CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(SDC_WORK) CHECK_LIBS="$$libs" \
				CHECK_SDC_DIR=$(SDC_VIEWS) CHECK_LAYOUT_DIR=$(VIEWS) \
				$(HIDE_SIGNOFF) $(SDC_TIMER) $(REPO)/tests/views/sdc_check.tcl > $$log 2>&1 || tail -5 $$log; \
		done; \
	done
	CHECK_SIDE=compare CHECK_DIR=$(SDC_WORK) CHECK_MODES="$(SDC_MODES)" CHECK_CORNERS="$(SDC_CORNERS)" \
		CHECK_SIGNOFF=$(SIGNOFF_REPORT) CHECK_REPORT=$(SDC_WORK)/sdc_check.txt tclsh $(REPO)/tests/views/sdc_check.tcl

sdc-bad:
	rm -rf $(CASES)/sdc
	mkdir -p $(CASES)/sdc
	GOOD_DIR=$(SDC_VIEWS) BAD_DIR=$(CASES)/sdc tclsh $(REPO)/tests/cases/sdc_bad.tcl
	! $(MAKE) --no-print-directory -f $(REPO)/tests/checks.mk sdc-check SDC_VIEWS=$(CASES)/sdc SDC_WORK=$(CASES)/sdc_check \
		> $(CASES)/sdc_bad.txt 2>&1
	grep -q "^FAIL func slow setup: view .* off by -" $(CASES)/sdc_bad.txt
	grep -q "^FAIL shift fast: vpe_shift_fast.sdc line 3: absolute path /opt/signoff/sdc.tcl" $(CASES)/sdc_bad.txt
	grep -q "^FAIL shift fast: vpe_shift_fast.sdc line 3: source of another file" $(CASES)/sdc_bad.txt
	grep -q "^FAIL shift fast: .*source is refused in this session" $(CASES)/sdc_bad.txt
	grep -q "^sdc check: FAIL" $(CASES)/sdc_bad.txt

# the abstract of a speed grade against the release's: outline, pins, their order along the edges and obstructions
REFERENCE_LEF ?= $(REPO)/views/1.1/vpe.lef
GRADE_LEF ?= $(VIEWS)/vpe.lef

abstract-compare:
	mkdir -p $(REPORTS)
	$(RUN) tclsh tests/views/abstract_compare.tcl $(REFERENCE_LEF) $(GRADE_LEF) $(REPORTS)/abstract_compare.txt

abstract-compare-bad:
	mkdir -p $(CASES)
	$(RUN) tclsh tests/cases/abstract_moved_pin.tcl $(GRADE_LEF) $(CASES)/abstract_moved_pin.lef
	$(RUN) ! tclsh tests/views/abstract_compare.tcl $(REFERENCE_LEF) $(CASES)/abstract_moved_pin.lef $(CASES)/abstract_compare_bad.txt > /dev/null
	grep -q "^FAIL pin pix_data\[5\] [^ ]*: reference RECT .*, grade RECT " $(CASES)/abstract_compare_bad.txt
	grep -q "^FAIL obstruction Metal5 RECT .*: reference has it, grade does not" $(CASES)/abstract_compare_bad.txt
	grep -q "^abstract compare: FAIL" $(CASES)/abstract_compare_bad.txt

# unit bench of the AHB bridge on the sources of one design, against that design's ID. The default is
# release 1.4, whose sources make lpe-src builds, and the derivative takes
# BRIDGE_SRC=build/vpe_w8k/src/rtl BRIDGE_ID=0x00020004
BRIDGE_SRC ?= build/vpe_lp_eco/src/rtl
BRIDGE_ID ?= 0x00010204
BRIDGE_SEED ?= 1
BRIDGE_WORK ?= $(REPO)/build/bridge-unit
bridge_id = $(subst _,,$(patsubst 0x%,%,$(BRIDGE_ID)))

bridge-unit:
	$(RUN) test -f $(BRIDGE_SRC)/vpe_bridge.sv || { echo "FAIL no vpe_bridge.sv in $(BRIDGE_SRC)"; exit 1; }
	test -n "$(bridge_id)" || { echo "FAIL no BRIDGE_ID"; exit 1; }
	mkdir -p $(BRIDGE_WORK)
	rm -f $(BRIDGE_WORK)/run.log
	$(RUN) $(call unit_sim,vpe_bridge_tb,1,$(BRIDGE_SEED),-f tests/io/vpe_bridge.f -y $(BRIDGE_SRC) +id=$(bridge_id)) \
		> $(BRIDGE_WORK)/run.log 2>&1; status=$$?; \
		if grep -q "^BENCH PASS" $(BRIDGE_WORK)/run.log && test $$status -eq 0; then tail -n 2 $(BRIDGE_WORK)/run.log; \
		else grep -v " met phase " $(BRIDGE_WORK)/run.log | tail -n 20; exit 1; fi

# the bench told to expect release 1.0's ID must fail on both ID reads
BRIDGE_BAD_ID = 00010004

bridge-unit-bad:
	mkdir -p $(CASES)
	rm -rf $(CASES)/bridge_unit_bad
	! $(MAKE) --no-print-directory -f $(REPO)/tests/checks.mk bridge-unit BRIDGE_ID=$(BRIDGE_BAD_ID) BRIDGE_WORK=$(CASES)/bridge_unit_bad \
		> $(CASES)/bridge_unit_bad.txt 2>&1
	grep -q "ID: read [0-9a-f]\{8\} expected $(BRIDGE_BAD_ID)" $(CASES)/bridge_unit_bad/run.log
	grep -q "ID byte read: read [0-9a-f]\{8\} expected $(BRIDGE_BAD_ID)" $(CASES)/bridge_unit_bad/run.log
	grep -q "^BENCH FAIL" $(CASES)/bridge_unit_bad/run.log

# reset-domain crossings of a synthesized netlist, by default release 1.0's, for example
# make -f tests/checks.mk reset-domains NETLIST=build/vpe_lp_eco/synth/1_2_yosys.v
NETLIST ?= $(RESULTS)/1_2_yosys.v
RESET_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) tclsh $(REPO)/tests/reset_domains.tcl

reset-domains:
	$(RUN) $(RESET_CHECK) $(NETLIST)

# the faults are planted into a mended netlist, which must pass first
GOOD_NETLIST ?= $(REPO)/build/vpe_lp_fix/vpe/results/$(PLATFORM)/vpe/vpe_lp_fix/1_2_yosys.v

reset-domains-bad:
	mkdir -p $(CASES)
	$(RUN) $(RESET_CHECK) $(GOOD_NETLIST) > $(CASES)/reset_domains_good.txt || { tail -5 $(CASES)/reset_domains_good.txt; exit 1; }
	$(RUN) tclsh tests/cases/reset_domains_bad.tcl $(GOOD_NETLIST) $(CASES)
	$(RUN) ! $(RESET_CHECK) $(CASES)/reset_domains_bad.v > $(CASES)/reset_domains_bad.txt
	grep -q "^FAIL core reset reaches clk_fabric register u_bridge\.u_acknowledge\.stage1[^ ]* pin RESET_B (clear)$$" $(CASES)/reset_domains_bad.txt
	grep -q "^FAIL fabric reset reaches clk_core register u_bridge\.armed[^ ]* pin D (data), not a synchronizer's first stage" $(CASES)/reset_domains_bad.txt
	grep -q "^FAIL fabric reset reaches clk_core register u_bridge\.u_request\.stage1[^ ]* pin D (data), not a synchronizer's first stage: .*drives 2 pins" $(CASES)/reset_domains_bad.txt
	grep -q "^FAIL clock of register u_bridge\.hold_write[^ ]* reaches no clock port" $(CASES)/reset_domains_bad.txt
	! grep -q "u_bridge\.fabric_up" $(CASES)/reset_domains_bad.txt
	grep -q "^reset domains: FAIL, 3 violations, 1 error$$" $(CASES)/reset_domains_bad.txt
	$(RUN) ! $(RESET_CHECK) $(CASES)/reset_domains_unknown_cell.v > $(CASES)/reset_domains_unknown_cell.txt
	grep -q "^FAIL cell sg13g2_dfrbpq_9 (for example u_bridge\.armed[^ ]*) is in no liberty file$$" $(CASES)/reset_domains_unknown_cell.txt
	$(RUN) ! $(RESET_CHECK) $(CASES)/reset_domains_garbled.v > $(CASES)/reset_domains_garbled.txt
	grep -q "^FAIL .*reset_domains_garbled.v line [0-9]*: cannot read '-'$$" $(CASES)/reset_domains_garbled.txt

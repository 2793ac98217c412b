# make signoff: release 1.0 from the checkout (its layout, the timing ECO where it is needed, the
# sign-off command and the project's own checks), then release 1.1 as a functional ECO on that
# layout, then the speed grade vpe133 (release 1.2), the power recovery vpe_lp (release 1.3) and the
# metal-only change vpe_lp-eco on it (release 1.4), each signed off the same way, then release 1.4
# with its faults mended, vpe_lp-fix, and the derivative vpe_w8k; every step runs, and the target
# fails if any did
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_ECO_OUT ?= $(BUILD)/signoff/$(DESIGN)-eco
SIGNOFF_CORES ?= 8
# --record after a change that moves the main figures, then commit runs/signoff.csv; the ECO's
# configuration takes its own flags, --release for release 1.1
SIGNOFF_FLAGS ?=
SIGNOFF_ECO_FLAGS ?=
SIGNOFF_GRADE_FLAGS ?=
SIGNOFF_LP_FLAGS ?=
SIGNOFF_LPE_FLAGS ?=
SIGNOFF_LPF_FLAGS ?=
SIGNOFF_W8K_FLAGS ?=
OWN_CHECKS = rules floorplan-check rules-bad abstract-bad floorplan-bad scan-sim scan-sim-bad xcheck xcheck-bad \
	models-check models-bad sdc-check sdc-bad
ECO_OWN_CHECKS = $(addprefix eco-,rules floorplan-check scan-sim xcheck models-check sdc-check) power-sources-check power-sources-bad \
	frozen-table-check
# the grade's checks run in its own settings; the bad cases of the shared checks are those of 1.0
GRADE_OWN_CHECKS = $(addprefix $(GRADE)-,rules floorplan-check scan-sim xcheck models-check sdc-check power-sources-check \
	abstract-compare abstract-compare-bad)
LP_OWN_CHECKS = $(addprefix $(LP)-,rules floorplan-check scan-sim xcheck models-check sdc-check power-sources-check \
	abstract-compare)
# the metal-only change's, on its routed layout; its abstract is compared with those of 1.1 and 1.3
LPE_OWN_CHECKS = $(addprefix $(LPE)-,rules placed-check spares-bad scan-sim xcheck models-check sdc-check \
	power-sources-check abstract-compare abstract-compare-lp)

# the mended 1.4's, in the outline of 1.1, whose abstract it keeps
LPF_OWN_CHECKS = $(addprefix $(LPF)-,rules floorplan-check scan-sim xcheck models-check sdc-check power-sources-check \
	abstract-compare reset-domains reset-domains-bad)

# the derivative's, in its own outline: the floorplan and scan check on the placed and the routed layout
W8K_OWN_CHECKS = $(addprefix $(W8K)-,rules floorplan-check placed-check scan-sim xcheck models-check sdc-check \
	power-sources-check reset-domains)

# the timing ECO's database, where it wrote one, is the 1.0 layout that sign-off reads
signoff_layout = $(release_1p0_variant)
signoff_results = $(release_1p0_results)
VIEWS_ECO = $(WORK)/views-eco

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-lpf signoff-w8k signoff-run abstract-compare abstract-compare-bad signoff-eco-run signoff-views signoff-eco-views \
	own-checks eco-own-checks $(OWN_CHECKS) $(ECO_OWN_CHECKS) reset-domains reset-domains-bad

signoff: final
	status=0; \
	$(MAKE) signoff-1.0 || status=1; \
	$(MAKE) signoff-1.1 || status=1; \
	$(MAKE) signoff-1.2 || status=1; \
	$(MAKE) signoff-1.3 || status=1; \
	$(MAKE) signoff-1.4 || status=1; \
	$(MAKE) signoff-lpf || status=1; \
	$(MAKE) signoff-w8k || status=1; \
	exit $$status

signoff-1.0:
	$(MAKE) timing-eco
	$(MAKE) signoff-views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-1.1:
	$(MAKE) functional-eco
	$(MAKE) signoff-eco-views
	status=0; \
	$(MAKE) signoff-eco-run || status=1; \
	$(MAKE) -k eco-own-checks || status=1; \
	exit $$status

# the grade, from its own synthesis to its views, then sign-off with its flags and its checks
signoff-1.2:
	$(MAKE) $(GRADE)-timing-eco
	$(MAKE) $(GRADE)-signoff-views
	status=0; \
	$(MAKE) $(GRADE)-signoff-run SIGNOFF_FLAGS="$(SIGNOFF_GRADE_FLAGS)" || status=1; \
	$(MAKE) -k $(GRADE_OWN_CHECKS) || status=1; \
	exit $$status

# vpe_lp likewise, with its own flags
signoff-1.3:
	$(MAKE) $(LP)-timing-eco
	$(MAKE) $(LP)-signoff-views
	status=0; \
	$(MAKE) $(LP)-signoff-run SIGNOFF_FLAGS="$(SIGNOFF_LP_FLAGS)" || status=1; \
	$(MAKE) -k $(LP_OWN_CHECKS) || status=1; \
	exit $$status

# the metal-only change on the signed-off vpe_lp layout, which signoff-1.3 leaves built
signoff-1.4:
	$(MAKE) $(LP)-timing-eco
	$(MAKE) lpe-synth
	$(MAKE) $(LPE)-metal-eco
	$(MAKE) $(LPE)-signoff-views
	status=0; \
	$(MAKE) $(LPE)-signoff-run SIGNOFF_FLAGS="$(SIGNOFF_LPE_FLAGS)" || status=1; \
	$(MAKE) -k $(LPE_OWN_CHECKS) || status=1; \
	exit $$status

# release 1.4 with its faults mended, from its own synthesis to its views, then sign-off with its
# flags and its checks
signoff-lpf:
	$(MAKE) $(LPF)-timing-eco
	$(MAKE) $(LPF)-signoff-views
	status=0; \
	$(MAKE) $(LPF)-signoff-run SIGNOFF_FLAGS="$(SIGNOFF_LPF_FLAGS)" || status=1; \
	$(MAKE) -k $(LPF_OWN_CHECKS) || status=1; \
	exit $$status

# the derivative vpe_w8k from its own synthesis to its views, then sign-off with its flags and its
# checks
signoff-w8k:
	$(MAKE) $(W8K)-timing-eco
	$(MAKE) $(W8K)-signoff-views
	status=0; \
	$(MAKE) $(W8K)-signoff-run SIGNOFF_FLAGS="$(SIGNOFF_W8K_FLAGS)" || status=1; \
	$(MAKE) -k $(W8K_OWN_CHECKS) || status=1; \
	exit $$status

signoff-run:
	cd $(REPO) && signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) -D layout=$(signoff_layout) --out $(SIGNOFF_OUT) \
		2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

signoff-eco-run:
	cd $(REPO) && signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_ECO_FLAGS) -j $(SIGNOFF_CORES) -D start=$(signoff_layout) \
		--out $(SIGNOFF_ECO_OUT) 2>&1 | tee $(SIGNOFF_ECO_OUT).log; \
	tail -n 1 $(SIGNOFF_ECO_OUT).log | grep -q "^SIGNOFF PASS"

# the hand-off views of the layouts that sign-off reads
signoff-views:
	$(MAKE) view-files FLOW_VARIANT=$(signoff_layout)

signoff-eco-views:
	$(MAKE) view-files FLOW_VARIANT=$(FECO_VARIANT) VIEWS=$(VIEWS_ECO)

own-checks: $(OWN_CHECKS)

rules rules-bad abstract-bad:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(signoff_results)/6_final.odb ABSTRACT_LEF=$(VIEWS)/$(DESIGN).lef REPORTS=$(REPORTS) $@

floorplan-check floorplan-bad:
	$(MAKE) -f tests/checks.mk RESULTS=$(RESULTS) $@

# the placement part of that check on a routed layout, and the list of used spares against it
placed-check spares-bad:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(signoff_results)/6_final.odb CASES=$(BUILD)/cases $@

models-check models-bad:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(signoff_results)/6_final.odb VIEWS=$(VIEWS) REPORTS=$(REPORTS) $@

sdc-check sdc-bad:
	$(MAKE) -f tests/checks.mk VIEWS=$(VIEWS) SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json REPORTS=$(REPORTS) $@

scan-sim:
	$(MAKE) -C tests/scan RESULTS=$(signoff_results) CHAINS=$(RESULTS)/scan_chains.txt OUT=$(BUILD)/scan/sim run

scan-sim-bad:
	$(MAKE) -C tests/scan RESULTS=$(signoff_results) CHAINS=$(RESULTS)/scan_chains.txt bad

xcheck:
	$(MAKE) -C tests/xcheck DESIGN_JSON=$(DESIGN_JSON) OUT=$(BUILD)/xcheck run

# each domain sees the other's reset only through its own synchronizers, on the synthesized netlist;
# the bad case plants faults into a copy of it
reset-domains:
	$(MAKE) -f tests/checks.mk NETLIST=$(RESULTS)/1_2_yosys.v $@

reset-domains-bad:
	$(MAKE) -f tests/checks.mk GOOD_NETLIST=$(RESULTS)/1_2_yosys.v CASES=$(BUILD)/cases $@

xcheck-bad:
	$(MAKE) -C tests/xcheck bad

# the same checks on the 1.1 layout; the bad cases are the 1.0 ones, since the checks are
eco-own-checks: $(ECO_OWN_CHECKS)

eco-rules:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(FECO_RESULTS)/6_final.odb ABSTRACT_LEF=$(VIEWS_ECO)/$(DESIGN).lef \
		REPORTS=$(FECO_REPORTS) rules

eco-floorplan-check:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(FECO_RESULTS)/6_final.odb placed-check

eco-models-check:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(FECO_RESULTS)/6_final.odb VIEWS=$(VIEWS_ECO) REPORTS=$(FECO_REPORTS) models-check

eco-sdc-check:
	$(MAKE) -f tests/checks.mk VIEWS=$(VIEWS_ECO) SIGNOFF_REPORT=$(SIGNOFF_ECO_OUT)/report.json REPORTS=$(FECO_REPORTS) sdc-check

eco-scan-sim:
	$(MAKE) -C tests/scan RESULTS=$(FECO_RESULTS) CHAINS=$(FECO_RESULTS)/scan_chains.txt OUT=$(BUILD)/scan/sim-eco run

# the grade's abstract against that of release 1.1, which it replaces, and the metal-only change's
# also against that of release 1.3
abstract-compare abstract-compare-bad:
	$(MAKE) -f tests/checks.mk GRADE_LEF=$(VIEWS)/$(DESIGN).lef REFERENCE_LEF=$(REPO)/views/1.1/$(DESIGN).lef \
		REPORTS=$(REPORTS) CASES=$(BUILD)/cases $@

abstract-compare-lp:
	$(MAKE) -f tests/checks.mk GRADE_LEF=$(VIEWS)/$(DESIGN).lef REFERENCE_LEF=$(REPO)/views/$(LP)/$(DESIGN).lef \
		REPORTS=$(REPORTS)/lp CASES=$(BUILD)/cases abstract-compare

eco-xcheck:
	$(MAKE) -C tests/xcheck DESIGN_JSON=$(FECO_SRC)/design.json OUT=$(BUILD)/xcheck-eco run

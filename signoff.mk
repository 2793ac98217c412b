# make signoff: the layout from the checkout, the timing ECO where it is needed, the sign-off command
# and the project's own checks; every step runs, and the target fails if any did
SIGNOFF_OUT ?= $(BUILD)/signoff/$(DESIGN)
SIGNOFF_CORES ?= 8
# --record after a change that moves the main figures, then commit runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS = rules floorplan-check rules-bad abstract-bad floorplan-bad scan-sim scan-sim-bad xcheck xcheck-bad \
	models-check models-bad

# the ECO's database, where it wrote one, is the layout that sign-off reads
signoff_layout = $(if $(wildcard $(ECO_RESULTS)/6_final.def),$(ECO_VARIANT),$(FLOW_VARIANT))
signoff_results = $(WORK)/results/$(PLATFORM)/$(DESIGN)/$(signoff_layout)

.PHONY: signoff signoff-run signoff-views own-checks $(OWN_CHECKS)

signoff: final
	$(MAKE) eco
	$(MAKE) signoff-views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-run:
	cd $(REPO) && signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) -D layout=$(signoff_layout) --out $(SIGNOFF_OUT) \
		2>&1 | tee $(SIGNOFF_OUT).log; \
	tail -n 1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS"

# the hand-off views of the layout that sign-off reads
signoff-views:
	$(MAKE) view-files FLOW_VARIANT=$(signoff_layout)

own-checks: $(OWN_CHECKS)

rules rules-bad abstract-bad:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(signoff_results)/6_final.odb ABSTRACT_LEF=$(VIEWS)/$(DESIGN).lef $@

floorplan-check floorplan-bad:
	$(MAKE) -f tests/checks.mk RESULTS=$(RESULTS) $@

models-check models-bad:
	$(MAKE) -f tests/checks.mk ROUTED_DB=$(signoff_results)/6_final.odb VIEWS=$(VIEWS) $@

scan-sim:
	$(MAKE) -C tests/scan RESULTS=$(signoff_results) CHAINS=$(RESULTS)/scan_chains.txt run

scan-sim-bad:
	$(MAKE) -C tests/scan RESULTS=$(signoff_results) CHAINS=$(RESULTS)/scan_chains.txt bad

xcheck:
	$(MAKE) -C tests/xcheck run

xcheck-bad:
	$(MAKE) -C tests/xcheck bad

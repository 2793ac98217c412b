include $(REPO)/tools/equiv.mk

# checks of the sign-off's function group, coverage included since the RTL freeze
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# a build of its own, so that CI never touches a full run
CI_BUILD ?= $(REPO)/build/ci
CI_WORK = $(CI_BUILD)/$(DESIGN)
CI_RESULTS = $(CI_WORK)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
CI_LOGS = $(CI_BUILD)/logs
CI_PLACED = $(CI_BUILD)/placed
CI_EQUIV = $(CI_BUILD)/equiv
CI_CASES = $(CI_BUILD)/cases

# cores: the flow and the checks after it on one set, the sign-off's function checks on the other
CI_JOBS ?= 8
CI_FLOW_CPUS ?= 0-7
CI_FLOW_CORES ?= 8
CI_FUNCTION_CPUS ?= 8-14
CI_FUNCTION_CORES ?= 6
CI_EQUIV_THREADS ?= 4
CI_EARLY_CORES ?= 2
CI_EQUIV_WALL ?= 600

CI_CLOCKS = clk_core clk_fabric
CI_SCAN_HOLD = scan_en=0 scan_mode=0
CI_SCAN_OUTPUTS = scan_out

CI_ON_FLOW_CPUS = taskset -c $(CI_FLOW_CPUS)
CI_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)"

# runs one step into its log and prints its time, with the lines of the log that match $(3), or the
# log's end on a failure
define ci_step
@mkdir -p $(CI_LOGS)
@start=$$(date +%s); \
	( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$(1) $$seconds $$status" >> $(CI_LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 40 $(CI_LOGS)/$(1).log; $(if $(3),else grep -h -e '$(3)' $(CI_LOGS)/$(1).log;) fi; \
	echo "ci: $(1) $$([ $$status -eq 0 ] && echo passed || echo FAILED) in $$seconds s ($(CI_LOGS)/$(1).log)"; \
	exit $$status
endef

.PHONY: ci ci-steps ci-eco-src ci-function ci-function-eco ci-function-grade ci-place ci-export ci-reference ci-placed-func ci-placed-shift ci-placed-bad \
	ci-equiv ci-early ci-floorplan

ci:
	@rm -rf $(CI_BUILD)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps; status=$$?; \
	echo "step seconds exit"; cat $(CI_LOGS)/times.txt; \
	echo "ci: $$(awk '$$3 == 0' $(CI_LOGS)/times.txt | wc -l) passed, $$(awk '$$3 != 0' $(CI_LOGS)/times.txt | wc -l) failed"; \
	exit $$status

# The flows of vpe133 and vpe_lp, whose sources no longer change, are left to make signoff, which
# builds them to GDS; their targets below still run by hand. CI takes two lanes: the function checks
# of 1.0, 1.1 and 1.4 on the function cores, and the flows of 1.0 and the derivative and then the
# benches of the grade, vpe_lp and the derivative on the flow cores
ci-steps: ci-function ci-function-eco ci-function-lpe ci-function-lpf ci-floorplan ci-placed-func ci-placed-shift ci-placed-bad \
	ci-equiv ci-early ci-w8k-floorplan ci-w8k-placed-func ci-w8k-placed-shift ci-w8k-equiv ci-w8k-early \
	ci-function-grade ci-function-lp ci-function-w8k ci-w8k-bridge ci-reset-domains

# sign-off of the RTL and the testbench; only FAIL and ERROR exit non-zero
ci-function:
	$(call ci_step,function,taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$(DESIGN).toml --only $(CI_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_CORES) --out build/signoff/ci-function,^SIGNOFF)

# the patched copy of release 1.1, which its function checks and the grade share
ci-eco-src:
	$(call ci_step,eco-src,$(MAKE) --no-print-directory functional-eco-src)

# the same checks of release 1.1, on the patched copy, after those of 1.0 on the same cores
ci-function-eco: ci-function ci-eco-src
	$(call ci_step,function-eco,\
		taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$(DESIGN)_eco.toml --only $(CI_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_CORES) --out build/signoff/ci-function-eco,^SIGNOFF)

# the grade's bench at its own core period, after those of 1.1 on the same cores; its RTL, bench and
# model are 1.1's, so coverage and mutants are left to the checks of 1.1
CI_GRADE_FUNCTION_CHECKS ?= lock,design,bench

ci-function-grade: ci-eco-src ci-w8k-early ci-w8k-equiv ci-w8k-floorplan ci-w8k-placed-func ci-w8k-placed-shift ci-placed-bad
	$(call ci_step,function-grade,$(MAKE) --no-print-directory $(GRADE_DESIGN_JSON) && \
		taskset -c $(CI_FLOW_CPUS) signoff run signoff/$(GRADE).toml --only $(CI_GRADE_FUNCTION_CHECKS) \
		-j $(CI_FLOW_CORES) --out build/signoff/ci-function-grade,^SIGNOFF)

# synthesis through global placement, with scan swap and stitch
# the layout flow's makefile writes some files as side effects of others, so it runs one job at a time
ci-place:
	$(call ci_step,place,$(MAKE) -j 1 --no-print-directory place BUILD=$(CI_BUILD) LEAVE_OUT= \
		NUM_CORES=$(CI_FLOW_CORES) CPUS=$(CI_FLOW_CPUS))

# placed DEF and netlist, and a copy of the netlist without the scan outputs for the equivalence check
ci-export: ci-place
	@mkdir -p $(CI_PLACED) $(CI_EQUIV)/in
	$(call ci_step,export,PLACED_ODB=$(CI_RESULTS)/3_place.odb PLACED_DEF=$(CI_PLACED)/3_place.def \
		PLACED_NETLIST=$(CI_PLACED)/3_place.v EQUIV_NETLIST=$(CI_EQUIV)/in/netlist.v \
		$(CI_ON_FLOW_CPUS) $(PNR_EXE) -exit tests/ci/placed_export.tcl)

ci-reference:
	@mkdir -p $(CI_EQUIV)/in
	$(call ci_step,reference,$(call equiv_reference,$(DESIGN),$(SLOW_LIB_FILES),$(CI_SCAN_OUTPUTS),$(CI_EQUIV)/in/reference.v,$(RTL_FILES)))

# constraints, macros and supplies of the placed design, in each mode
ci-placed-func: ci-export
	$(call ci_step,placed-func,$(CI_CHECK_ENV) CHECK_DEF=$(CI_PLACED)/3_place.def CHECK_SDC=$(SDC_FUNC) CHECK_LAYOUT=1 \
		$(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-placed-shift: ci-export
	$(call ci_step,placed-shift,$(CI_CHECK_ENV) CHECK_DEF=$(CI_PLACED)/3_place.def CHECK_SDC=$(SDC_SHIFT) CHECK_LAYOUT=0 \
		$(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

# the placed check must refuse a copy with planted faults and name each of them
ci-placed-bad: ci-export
	@mkdir -p $(CI_CASES)
	$(call ci_step,placed-bad,$(CI_CHECK_ENV) GOOD_DEF=$(CI_PLACED)/3_place.def BAD_DEF=$(CI_CASES)/placed_bad.def \
		GOOD_SDC=$(SDC_FUNC) BAD_SDC=$(CI_CASES)/placed_bad.sdc BAD_EXPECT=$(CI_CASES)/placed_bad.expect \
		$(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/cases/placed_bad.tcl && \
		! $(CI_CHECK_ENV) CHECK_DEF=$(CI_CASES)/placed_bad.def CHECK_SDC=$(CI_CASES)/placed_bad.sdc CHECK_LAYOUT=1 \
		$(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl > $(CI_CASES)/placed_bad.txt && \
		while read -r text; do \
			grep -qF -- "$$text" $(CI_CASES)/placed_bad.txt || { echo "not reported: $$text"; exit 1; }; \
		done < $(CI_CASES)/placed_bad.expect && grep "^FAIL\|not found" $(CI_CASES)/placed_bad.txt,^FAIL\|not found)

# the placed netlist against the RTL, with scan held off
ci-equiv: ci-export ci-reference
	@$(call equiv_job,$(DESIGN),$(SLOW_LIB_FILES),$(CI_CLOCKS),$(CI_SCAN_HOLD),$(CI_EQUIV_THREADS),$(CI_EQUIV_WALL),$(CI_EQUIV)/job.yaml)
	$(call ci_step,equiv,$(call equiv_check,$(CI_EQUIV),$(CI_ON_FLOW_CPUS),job.yaml),Verdict)

# the sign-off's early checks on the placed DEF; PARTIAL is the best verdict
ci-early: ci-export
	$(call ci_step,early,$(CI_ON_FLOW_CPUS) signoff run signoff/$(DESIGN).toml --early $(CI_PLACED)/3_place.def \
		-j $(CI_EARLY_CORES) --out build/signoff/ci-early,^SIGNOFF)

# floorplan and scan targets on the floorplan and placed databases
ci-floorplan: ci-place
	$(call ci_step,floorplan,$(CI_ON_FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -f tests/checks.mk floorplan-check \
		REPO=$(REPO) RESULTS=$(CI_RESULTS),^ok\|^FAIL\|floorplan check)

# the speed grade vpe133 through placement, after 1.0's on the same cores, with the same checks
CI_GRADE_BUILD = $(CI_BUILD)/$(GRADE)
CI_GRADE_RESULTS = $(CI_GRADE_BUILD)/$(DESIGN)/results/$(PLATFORM)/$(DESIGN)/$(GRADE)
CI_GRADE_PLACED = $(CI_BUILD)/grade-placed
CI_GRADE_EQUIV = $(CI_BUILD)/grade-equiv
CI_GRADE_SDC_FUNC = constraints/$(GRADE)_func.sdc
CI_GRADE_SDC_SHIFT = constraints/$(GRADE)_shift.sdc

.PHONY: ci-grade-place ci-grade-export ci-grade-reference ci-grade-placed-func ci-grade-placed-shift ci-grade-equiv \
	ci-grade-early ci-grade-floorplan

ci-grade-place: ci-place ci-eco-src
	$(call ci_step,grade-place,$(MAKE) -j 1 --no-print-directory $(GRADE)-place GRADE_BUILD=$(CI_GRADE_BUILD) LEAVE_OUT= \
		NUM_CORES=$(CI_FLOW_CORES) CPUS=$(CI_FLOW_CPUS))

ci-grade-export: ci-grade-place
	@mkdir -p $(CI_GRADE_PLACED) $(CI_GRADE_EQUIV)/in
	$(call ci_step,grade-export,PLACED_ODB=$(CI_GRADE_RESULTS)/3_place.odb PLACED_DEF=$(CI_GRADE_PLACED)/3_place.def \
		PLACED_NETLIST=$(CI_GRADE_PLACED)/3_place.v EQUIV_NETLIST=$(CI_GRADE_EQUIV)/in/netlist.v \
		$(CI_ON_FLOW_CPUS) $(PNR_EXE) -exit tests/ci/placed_export.tcl)

ci-grade-reference: ci-eco-src
	@mkdir -p $(CI_GRADE_EQUIV)/in
	$(call ci_step,grade-reference,$(call equiv_reference,$(DESIGN),$(SLOW_LIB_FILES),$(CI_SCAN_OUTPUTS),$(CI_GRADE_EQUIV)/in/reference.v,\
		$(addprefix $(FECO_SRC)/,$(RTL_FILES))))

ci-grade-placed-func: ci-grade-export
	$(call ci_step,grade-placed-func,$(CI_CHECK_ENV) CHECK_DEF=$(CI_GRADE_PLACED)/3_place.def CHECK_SDC=$(CI_GRADE_SDC_FUNC) \
		CHECK_LAYOUT=1 $(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-grade-placed-shift: ci-grade-export
	$(call ci_step,grade-placed-shift,$(CI_CHECK_ENV) CHECK_DEF=$(CI_GRADE_PLACED)/3_place.def CHECK_SDC=$(CI_GRADE_SDC_SHIFT) \
		CHECK_LAYOUT=0 $(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-grade-equiv: ci-grade-export ci-grade-reference ci-equiv
	@$(call equiv_job,$(DESIGN),$(SLOW_LIB_FILES),$(CI_CLOCKS),$(CI_SCAN_HOLD),$(CI_EQUIV_THREADS),$(CI_EQUIV_WALL),$(CI_GRADE_EQUIV)/job.yaml)
	$(call ci_step,grade-equiv,$(call equiv_check,$(CI_GRADE_EQUIV),$(CI_ON_FLOW_CPUS),job.yaml),Verdict)

ci-grade-early: ci-grade-export ci-early
	$(call ci_step,grade-early,$(CI_ON_FLOW_CPUS) signoff run signoff/$(GRADE).toml --early $(CI_GRADE_PLACED)/3_place.def \
		-j $(CI_EARLY_CORES) --out build/signoff/ci-grade-early,^SIGNOFF)

ci-grade-floorplan: ci-grade-place
	$(call ci_step,grade-floorplan,$(CI_ON_FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -f tests/checks.mk floorplan-check \
		REPO=$(REPO) RESULTS=$(CI_GRADE_RESULTS),^ok\|^FAIL\|floorplan check)

# vpe_lp through placement, after the grade's on the same cores, with the same checks; the floorplan
# check also counts its spare cells
CI_LP_BUILD = $(CI_BUILD)/$(LP)
CI_LP_RESULTS = $(CI_LP_BUILD)/$(DESIGN)/results/$(PLATFORM)/$(DESIGN)/$(LP)
CI_LP_PLACED = $(CI_BUILD)/lp-placed
CI_LP_EQUIV = $(CI_BUILD)/lp-equiv
CI_LP_SDC_FUNC = constraints/$(LP)_func.sdc
CI_LP_SDC_SHIFT = constraints/$(LP)_shift.sdc

.PHONY: ci-lp-src ci-function-lp ci-lp-place ci-lp-export ci-lp-reference ci-lp-placed-func ci-lp-placed-shift ci-lp-equiv \
	ci-lp-early ci-lp-floorplan

ci-lp-place: ci-grade-place ci-lp-src
	$(call ci_step,lp-place,$(MAKE) -j 1 --no-print-directory $(LP)-place LP_BUILD=$(CI_LP_BUILD) LEAVE_OUT= \
		NUM_CORES=$(CI_FLOW_CORES) CPUS=$(CI_FLOW_CPUS))

ci-lp-export: ci-lp-place
	@mkdir -p $(CI_LP_PLACED) $(CI_LP_EQUIV)/in
	$(call ci_step,lp-export,PLACED_ODB=$(CI_LP_RESULTS)/3_place.odb PLACED_DEF=$(CI_LP_PLACED)/3_place.def \
		PLACED_NETLIST=$(CI_LP_PLACED)/3_place.v EQUIV_NETLIST=$(CI_LP_EQUIV)/in/netlist.v \
		$(CI_ON_FLOW_CPUS) $(PNR_EXE) -exit tests/ci/placed_export.tcl)

ci-lp-reference: ci-lp-src
	@mkdir -p $(CI_LP_EQUIV)/in
	$(call ci_step,lp-reference,$(call equiv_reference,$(DESIGN),$(SLOW_LIB_FILES),$(CI_SCAN_OUTPUTS),$(CI_LP_EQUIV)/in/reference.v,\
		$(addprefix $(LP_SRC)/,$(RTL_FILES))))

ci-lp-placed-func: ci-lp-export
	$(call ci_step,lp-placed-func,$(CI_CHECK_ENV) CHECK_DEF=$(CI_LP_PLACED)/3_place.def CHECK_SDC=$(CI_LP_SDC_FUNC) \
		CHECK_LAYOUT=1 $(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-lp-placed-shift: ci-lp-export
	$(call ci_step,lp-placed-shift,$(CI_CHECK_ENV) CHECK_DEF=$(CI_LP_PLACED)/3_place.def CHECK_SDC=$(CI_LP_SDC_SHIFT) \
		CHECK_LAYOUT=0 $(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-lp-equiv: ci-lp-export ci-lp-reference ci-grade-equiv
	@$(call equiv_job,$(DESIGN),$(SLOW_LIB_FILES),$(CI_CLOCKS),$(CI_SCAN_HOLD),$(CI_EQUIV_THREADS),$(CI_EQUIV_WALL),$(CI_LP_EQUIV)/job.yaml)
	$(call ci_step,lp-equiv,$(call equiv_check,$(CI_LP_EQUIV),$(CI_ON_FLOW_CPUS),job.yaml),Verdict)

ci-lp-early: ci-lp-export ci-grade-early
	$(call ci_step,lp-early,$(CI_ON_FLOW_CPUS) signoff run signoff/$(LP).toml --early $(CI_LP_PLACED)/3_place.def \
		-j $(CI_EARLY_CORES) --out build/signoff/ci-lp-early,^SIGNOFF)

ci-lp-floorplan: ci-lp-place
	$(call ci_step,lp-floorplan,$(CI_ON_FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -f tests/checks.mk floorplan-check \
		REPO=$(REPO) RESULTS=$(CI_LP_RESULTS) SPARE_CELLS=1 OUTLINE_LEF=views/1.1/$(DESIGN).lef,^ok\|^FAIL\|floorplan check)

# the patched copy of vpe_lp, and its bench after the grade's on the same cores; coverage and mutants
# of its RTL are left to sign-off
CI_LP_FUNCTION_CHECKS ?= lock,design,bench

ci-lp-src: ci-eco-src
	$(call ci_step,lp-src,$(MAKE) --no-print-directory lp-src)

ci-function-lp: ci-function-grade ci-lp-src
	$(call ci_step,function-lp,taskset -c $(CI_FLOW_CPUS) signoff run signoff/$(LP).toml --only $(CI_LP_FUNCTION_CHECKS) \
		-j $(CI_FLOW_CORES) --out build/signoff/ci-function-lp,^SIGNOFF)

# the bench of release 1.4 on its patched RTL, after the function checks of 1.1 on the same cores
.PHONY: ci-lpe-src ci-function-lpe
ci-lpe-src: ci-lp-src
	$(call ci_step,lpe-src,$(MAKE) --no-print-directory lpe-src)

ci-function-lpe: ci-function-eco ci-lpe-src
	$(call ci_step,function-lpe,taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$(LPE).toml --only $(CI_LP_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_CORES) --out build/signoff/ci-function-lpe,^SIGNOFF)

# release 1.4 with its faults mended: its bench after 1.4's on the function cores, and its synthesis
# after the derivative's placement on the flow cores, for the reset-domain check
CI_LPF_BUILD = $(CI_BUILD)/vpe_lp_fix
CI_LPF_NETLIST = $(CI_LPF_BUILD)/$(DESIGN)/results/$(PLATFORM)/$(DESIGN)/$(LPF_VARIANT)/1_2_yosys.v

.PHONY: ci-lpf-src ci-function-lpf ci-lpf-synth ci-reset-domains
ci-lpf-src: ci-lpe-src
	$(call ci_step,lpf-src,$(MAKE) --no-print-directory lpf-src)

ci-function-lpf: ci-function-lpe ci-lpf-src
	$(call ci_step,function-lpf,taskset -c $(CI_FUNCTION_CPUS) signoff run signoff/$(LPF).toml --only $(CI_LP_FUNCTION_CHECKS) \
		-j $(CI_FUNCTION_CORES) --out build/signoff/ci-function-lpf,^SIGNOFF)

ci-lpf-synth: ci-lpf-src ci-w8k-place
	$(call ci_step,lpf-synth,$(MAKE) -j 1 --no-print-directory $(LPF)-synth LPF_BUILD=$(CI_LPF_BUILD) \
		NUM_CORES=$(CI_FLOW_CORES) CPUS=$(CI_FLOW_CPUS))

# each domain sees the other's reset only through its own synchronizers, on the synthesized netlists
# of the mended 1.4 and of the derivative, and the check's planted faults are each refused
ci-reset-domains: ci-lpf-synth ci-w8k-place
	$(call ci_step,reset-domains,$(CI_ON_FLOW_CPUS) $(MAKE) --no-print-directory -f tests/checks.mk \
		reset-domains NETLIST=$(CI_LPF_NETLIST) REPO=$(REPO) && \
		$(CI_ON_FLOW_CPUS) $(MAKE) --no-print-directory -f tests/checks.mk \
		reset-domains NETLIST=$(CI_W8K_RESULTS)/1_2_yosys.v REPO=$(REPO) && \
		$(CI_ON_FLOW_CPUS) $(MAKE) --no-print-directory -f tests/checks.mk \
		reset-domains-bad GOOD_NETLIST=$(CI_LPF_NETLIST) CASES=$(CI_CASES) REPO=$(REPO),^reset domains\|^FAIL)

# the derivative vpe_w8k through placement, after 1.0's on the same cores, with the same checks, and
# its bench after vpe_lp's on the same cores; its coverage and mutants are left to sign-off, as for
# the other patched copies
CI_W8K_BUILD = $(CI_BUILD)/$(W8K)
CI_W8K_RESULTS = $(CI_W8K_BUILD)/$(DESIGN)/results/$(PLATFORM)/$(DESIGN)/$(W8K)
CI_W8K_PLACED = $(CI_BUILD)/w8k-placed
CI_W8K_EQUIV = $(CI_BUILD)/w8k-equiv
CI_W8K_SDC_FUNC = constraints/$(W8K)_func.sdc
CI_W8K_SDC_SHIFT = constraints/$(W8K)_shift.sdc

.PHONY: ci-w8k-src ci-function-w8k ci-w8k-place ci-w8k-export ci-w8k-reference ci-w8k-placed-func ci-w8k-placed-shift \
	ci-w8k-equiv ci-w8k-early ci-w8k-floorplan ci-w8k-bridge

ci-w8k-src: ci-lpf-src
	$(call ci_step,w8k-src,$(MAKE) --no-print-directory w8k-src)

ci-function-w8k: ci-function-lp ci-w8k-src
	$(call ci_step,function-w8k,taskset -c $(CI_FLOW_CPUS) signoff run signoff/$(W8K).toml --only $(CI_LP_FUNCTION_CHECKS) \
		-j $(CI_FLOW_CORES) --out build/signoff/ci-function-w8k,^SIGNOFF)

ci-w8k-place: ci-place ci-w8k-src
	$(call ci_step,w8k-place,$(MAKE) -j 1 --no-print-directory $(W8K)-place W8K_BUILD=$(CI_W8K_BUILD) LEAVE_OUT= \
		NUM_CORES=$(CI_FLOW_CORES) CPUS=$(CI_FLOW_CPUS))

ci-w8k-export: ci-w8k-place
	@mkdir -p $(CI_W8K_PLACED) $(CI_W8K_EQUIV)/in
	$(call ci_step,w8k-export,PLACED_ODB=$(CI_W8K_RESULTS)/3_place.odb PLACED_DEF=$(CI_W8K_PLACED)/3_place.def \
		PLACED_NETLIST=$(CI_W8K_PLACED)/3_place.v EQUIV_NETLIST=$(CI_W8K_EQUIV)/in/netlist.v \
		$(CI_ON_FLOW_CPUS) $(PNR_EXE) -exit tests/ci/placed_export.tcl)

ci-w8k-reference: ci-w8k-src
	@mkdir -p $(CI_W8K_EQUIV)/in
	$(call ci_step,w8k-reference,$(call equiv_reference,$(DESIGN),$(SLOW_LIB_FILES),$(CI_SCAN_OUTPUTS),$(CI_W8K_EQUIV)/in/reference.v,\
		$(addprefix $(W8K_SRC)/,$(RTL_FILES))))

ci-w8k-placed-func: ci-w8k-export
	$(call ci_step,w8k-placed-func,$(CI_CHECK_ENV) CHECK_DEF=$(CI_W8K_PLACED)/3_place.def CHECK_SDC=$(CI_W8K_SDC_FUNC) \
		CHECK_LAYOUT=1 $(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-w8k-placed-shift: ci-w8k-export
	$(call ci_step,w8k-placed-shift,$(CI_CHECK_ENV) CHECK_DEF=$(CI_W8K_PLACED)/3_place.def CHECK_SDC=$(CI_W8K_SDC_SHIFT) \
		CHECK_LAYOUT=0 $(CI_ON_FLOW_CPUS) openroad -exit -no_init tests/ci/placed_check.tcl,^ok\|^FAIL)

ci-w8k-equiv: ci-w8k-export ci-w8k-reference ci-equiv
	@$(call equiv_job,$(DESIGN),$(SLOW_LIB_FILES),$(CI_CLOCKS),$(CI_SCAN_HOLD),$(CI_EQUIV_THREADS),$(CI_EQUIV_WALL),$(CI_W8K_EQUIV)/job.yaml)
	$(call ci_step,w8k-equiv,$(call equiv_check,$(CI_W8K_EQUIV),$(CI_ON_FLOW_CPUS),job.yaml),Verdict)

ci-w8k-early: ci-w8k-export ci-early
	$(call ci_step,w8k-early,$(CI_ON_FLOW_CPUS) signoff run signoff/$(W8K).toml --early $(CI_W8K_PLACED)/3_place.def \
		-j $(CI_EARLY_CORES) --out build/signoff/ci-w8k-early,^SIGNOFF)

ci-w8k-floorplan: ci-w8k-place
	$(call ci_step,w8k-floorplan,$(CI_ON_FLOW_CPUS) $(MAKE) -j 1 --no-print-directory -f tests/checks.mk floorplan-check \
		REPO=$(REPO) RESULTS=$(CI_W8K_RESULTS) SPARE_CELLS=1 SPARE_GRID=memories KEEPOUT_ON_GRID=1,^ok\|^FAIL\|floorplan check)

# the bridge's unit bench on the bridges of 1.4, of the mended 1.4 and of the derivative, each against
# its own ID, and the bench told to expect a wrong ID, which must fail
ci-w8k-bridge: ci-w8k-src ci-function-w8k
	$(call ci_step,bridge-unit,taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory -f tests/checks.mk \
		bridge-unit bridge-unit-bad REPO=$(REPO) CASES=$(CI_CASES) && \
		taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory -f tests/checks.mk bridge-unit REPO=$(REPO) \
		BRIDGE_SRC=$(patsubst $(REPO)/%,%,$(LPF_SRC))/rtl BRIDGE_ID=0x00010304 BRIDGE_WORK=$(CI_BUILD)/bridge-unit-lpf && \
		taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory -f tests/checks.mk bridge-unit REPO=$(REPO) \
		BRIDGE_SRC=$(patsubst $(REPO)/%,%,$(W8K_SRC))/rtl BRIDGE_ID=0x00020004 BRIDGE_WORK=$(CI_BUILD)/bridge-unit-w8k,BENCH)

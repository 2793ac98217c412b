REPO ?= $(abspath ../..)
include $(REPO)/tools/xcheck.mk

OUT ?= $(REPO)/build/xcheck
DESIGN_JSON ?= $(REPO)/design.json
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SOURCES = $(addprefix $(REPO)/,$(RTL_FILES)) \
          $(SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
          $(SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
          $(SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(REPO)/tests/models/sg13g2_slgcp_1.sv $(CURDIR)/vpe_xcheck_tb.sv

.PHONY: run bad
run:
	mkdir -p $(OUT)/good
	cd $(OUT)/good && $(call xcheck_sim,$(SOURCES)) > run.log 2>&1; status=$$?; tail -n 20 run.log; \
		grep -q "^XCHECK PASS" run.log && test $$status -eq 0

# both resets left released from the start: the check must find unknown outputs
bad:
	mkdir -p $(OUT)/bad
	cd $(OUT)/bad && $(call xcheck_sim,+bad $(SOURCES)) > run.log 2>&1; tail -n 20 run.log; \
		grep -q "XCHECK FAIL" run.log && ! grep -q "^XCHECK PASS" run.log

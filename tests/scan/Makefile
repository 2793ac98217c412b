REPO ?= $(abspath ../..)
include $(REPO)/tools/scan_sim.mk

RESULTS ?= $(REPO)/build/vpe/results/ihp-sg13g2/vpe/base
NETLIST ?= $(RESULTS)/6_final.v
CHAINS ?= $(RESULTS)/scan_chains.txt
TOP ?= vpe
OUT ?= $(REPO)/build/scan/sim
CELL_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MODELS ?= $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_*x*_c2_bm_bist.v) \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run bad
run: $(OUT)/cells.v $(OUT)/good/chains.svh
	cd $(OUT)/good && $(call scan_sim,-I. $(CURDIR)/scan_tb.sv $(NETLIST) $(OUT)/cells.v $(REPO)/tests/models/sg13g2_slgcp_1.sv \
		$(addprefix -v ,$(SRAM_MODELS)),DUT=$(TOP))

# chain 3 claimed one flop longer than stitched: the simulation must fail
bad: $(OUT)/cells.v $(OUT)/bad/chains.svh
	cd $(OUT)/bad && ! $(call scan_sim,-I. $(CURDIR)/scan_tb.sv $(NETLIST) $(OUT)/cells.v $(REPO)/tests/models/sg13g2_slgcp_1.sv \
		$(addprefix -v ,$(SRAM_MODELS)),DUT=$(TOP))

$(OUT)/cells.v: $(CELL_LIB)
	mkdir -p $(OUT)
	$(call scan_models,$<,$@)

$(OUT)/good/chains.svh: $(CHAINS)
	mkdir -p $(dir $@)
	awk -f chains.awk $< > $@

$(OUT)/bad/chains.svh: $(CHAINS)
	mkdir -p $(dir $@)
	awk -v longer=3 -f chains.awk $< > $@

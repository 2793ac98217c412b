export DESIGN_NAME = vpe
export DESIGN_NICKNAME = vpe
export PLATFORM = ihp-sg13g2

export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
                     RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export FLOW_SCRIPTS = $(REPO)/flow/scripts
# a speed grade passes its own functional constraints
SDC_FUNC ?= constraints/vpe_func.sdc
export SDC_FILE = $(REPO)/$(SDC_FUNC)
# the clock tree step re-reads the constraints by this name, since the flow unsets SDC_FILE
export VPE_SDC = $(REPO)/$(SDC_FUNC)

# views
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# floorplan
export LOAD_ADDITIONAL_FILES = 0
export DIE_AREA = derived
# a drop-in layout takes the outline of this abstract in place of one sized from its cells
export OUTLINE_LEF ?=
# 1 grows a die sized from its cells until the keep-out's west and south edges lie on whole sites and rows
export KEEPOUT_ON_GRID ?= 0
# a frozen outline, width and height in um, in place of one sized from the cells
export DIE_OUTLINE ?=
export CORE_AREA = derived
export CORE_UTILIZATION_TARGET = 0.52
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_pre.tcl
# ties.tcl shares the tie cells before the die is sized, in place of one tie cell per load
export SKIP_REPAIR_TIE_FANOUT = 1
export MAKE_TRACKS = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_check.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_rails.tcl
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_pre.tcl
# memories whose read capture registers are placed at their output pins; empty leaves all to the placer
export CAPTURE_MACROS ?=
# 1 holds those capture registers where they stand through the repair after the clock tree
export CAPTURE_HOLD_AFTER_TREE ?= 0
# 1 ends each scan chain on the flop nearest its scan_out pin among all chains, 0 among its own first
export SCAN_END_ANY_CHAIN ?= 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/place_post.tcl
# 1 spreads groups of tied-off spare cells over the rows after the scan chains are stitched, on a ten
# by eight grid (regular) or along the rows that the memories leave free in each eighth of the core's
# height (memories); the floorplan step reports how many spares the points give
export SPARE_CELLS ?= 0
export SPARE_GRID ?= regular
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/padding_hook.tcl
# setup repair with ideal clocks before legalization: without it the placed design read -4.4 ns,
# and the repair after the tree alone ended 0.15 ns worse at the final report
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# expected delay of the tree below a clock gate, by region: the placed design times each gate's
# enable that much early, since ideal clocks give the gate its registers' edge; empty leaves them at it
export GATE_BRANCH_DELAYS ?=
# the sign-off extracts the slow corner with 12% more capacitance than the flow's nominal rules,
# so capacitance is repaired to 80% of its limit. Slew is repaired to half of the 2.5 ns limit:
# at 80% the nets that detour round the microcode memory were left with 2 ns slews on weak drivers,
# and the extra capacitance then cost one such path 0.55 ns at sign-off
export SLEW_MARGIN = 50
export CAP_MARGIN = 20
# a file of the flow's wire parasitics in place of the platform's; flow/scripts/layer_rc.tcl keeps the
# platform's values and scales each corner's capacitance as LAYER_RC_SCALES gives, for example
# "slow 1.12 fast 0.88" as the sign-off extracts; empty leaves the platform's values at every corner
export LAYER_PARASITICS_FILE ?=
export LAYER_RC_SCALES ?=

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# slack that the SRAM reads are planned to at placement by an earlier clock on each macro; empty
# leaves every macro at the registers' arrival
export MACRO_READ_TARGET ?=
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# clock gates whose registers sit more than this (ns) before the mean register arrival get delay
# cells at their clock pin after the tree; empty leaves the tree as built
export GATE_BALANCE_TOLERANCE ?=
export HOLD_SLACK_MARGIN = 0.1
# setup is repaired to 0.3 ns for the same reason, which a path with a long wire needs
export SETUP_SLACK_MARGIN = 0.3

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl
# antenna diodes of the detailed routing step are legalised against padded cells
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/padding_hook.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

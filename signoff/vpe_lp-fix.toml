include = ["signoff/vpe_lp.limits.toml", "signoff/vpe.power.toml"]
name = "vpe_lp-fix"
design = "build/vpe_lp_fix/src/design.json"

# release 1.4 with its three function faults mended (the result ring's least margin, the clear of the
# doorbell overrun bit and the bridge's reset crossings) and ID revision 3, synthesized and laid out
# anew with the flow of vpe_lp in the outline of 1.1, with spare cells; the layout is the flow's own
# or a timing ECO's of it
[vars]
layout = "vpe_lp_fix"

[files]
synth = "build/vpe_lp_fix/vpe/results/ihp-sg13g2/vpe/vpe_lp_fix/1_2_yosys.v"
def = "build/vpe_lp_fix/vpe/results/ihp-sg13g2/vpe/$layout/6_final.def"
gds = "build/vpe_lp_fix/vpe/results/ihp-sg13g2/vpe/$layout/6_final.gds"

# hand-off views of vpe_lp-fix, committed and rebuilt by make signoff
[[rebuilt]]
committed = "views/vpe_lp-fix/vpe.lef"
built = "build/vpe_lp_fix/vpe/views/vpe.lef"

[[rebuilt]]
committed = "views/vpe_lp-fix/vpe_*.lib"
built = "build/vpe_lp_fix/vpe/views/vpe_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/vpe_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vpe_lp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/vpe_sram_model.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/vpe_sram_model.sv", "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/vpe_sram_model.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/vpe_sram_model.sv", "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the fabric-domain scan segment and the core-domain flops"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are handled alike, as are IDLE and BUSY, so only htrans[1] is read"

# resets. Neither reset clears a register of the other domain, and each side takes the other's
# reset state through a two-stage synchronizer on its own clock
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync.stage1"]
reason = "core reset port, asynchronous; the two-stage reset synchronizer takes both its edges, so the core domain enters and leaves reset on a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.core_up", "u_bridge.fabric_up", "u_bridge.u_core_ready.stage2", "u_bridge.u_fabric_ready.stage2"]
to = ["u_bridge.u_core_ready.stage1", "u_bridge.u_fabric_ready.stage1", "u_bridge.u_core_down_seen.stage1", "u_bridge.u_fabric_down_seen.stage1"]
reason = "each side's reset state (core_up, fabric_up, cleared by its own reset) into the other side's synchronizer, and that side's synchronized view back into a synchronizer cleared by the first side's reset, so that each domain sees the other's reset only through its own two stages and comes up only once the other has seen its latest reset"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb.hrdata", "u_ahb.hreadyout", "u_ahb.hresp", "u_ahb.state", "u_bridge.request", "u_bridge.fabric_up", "u_bridge.u_fabric_down_seen.stage1", "u_bridge.u_fabric_down_seen.stage2", "u_bridge.u_irq.stage1", "u_bridge.u_irq.stage2"]
reason = "bus reset of the fabric-domain registers, released synchronously to clk_fabric by the fabric and used without a synchronizer; its recovery and removal are timed against clk_fabric"

# handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_regs.irq_request"]
reason = "four-phase request and acknowledge levels of the bridge, and the interrupt request level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_addr", "u_bridge.hold_write", "u_bridge.hold_wdata", "u_bridge.hold_mask"]
reason = "holding registers loaded at launch and stable while the request is high; the core side uses them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_rdata", "u_bridge.hold_error"]
reason = "holding registers loaded with the answer before the acknowledge rises; the fabric side reads them only after its synchronized acknowledge"

# scan chain ends in shift. The specification counts them from the edge at the clock pins (0 to 20 ns),
# as the shift constraints do, while a budget here counts from the mean register arrival, which lies
# 3.2 ns after the pin's edge at the slow corner once the tree runs through the clock gates, and on it
# before the tree: these bounds hold for any insertion delay up to 3.5 ns
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [3.5, 20.0]

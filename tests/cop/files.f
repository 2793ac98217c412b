rtl/vpe_cop_pkg.sv
rtl/vpe_agen.sv
rtl/vpe_coef.sv
rtl/vpe_useq.sv
rtl/vpe_lmem.sv
rtl/vpe_xbar.sv
rtl/vpe_lane.sv
rtl/vpe_accum.sv
rtl/vpe_shlim.sv
rtl/vpe_reswr.sv
rtl/vpe_clock_gate.sv
rtl/vpe_cop.sv
tests/models/sg13g2_slgcp_1.sv
+incdir+tests/cop
tests/cop/vpe_cop_tb.sv

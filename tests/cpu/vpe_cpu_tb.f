rtl/vpe_cpu.sv
rtl/vpe_cpu_fetch.sv
rtl/vpe_cpu_decode.sv
rtl/vpe_cpu_regfile.sv
rtl/vpe_cpu_alu.sv
rtl/vpe_cpu_mul.sv
rtl/vpe_cpu_div.sv
rtl/vpe_clock_gate.sv
tests/models/sg13g2_slgcp_1.sv
tests/cpu/vpe_cpu_tb.sv

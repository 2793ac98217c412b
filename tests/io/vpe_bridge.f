+libext+.sv
tests/models/sg13g2_slgcp_1.sv
tests/io/vpe_bridge_tb.sv

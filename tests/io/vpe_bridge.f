rtl/vpe_sync.sv
rtl/vpe_reset_sync.sv
rtl/vpe_ahb.sv
rtl/vpe_bridge.sv
tests/io/vpe_bridge_tb.sv

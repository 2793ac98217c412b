rtl/vpe_regs.sv
rtl/vpe_pixin.sv
rtl/vpe_resout.sv
rtl/vpe_resbuf.sv
tests/io/vpe_stream_tb.sv

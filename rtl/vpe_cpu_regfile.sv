module vpe_cpu_regfile (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [4:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [4:0]  read_addr_a,
    output logic [31:0] read_data_a,
    input  logic [4:0]  read_addr_b,
    output logic [31:0] read_data_b
);

    logic [31:0] value [32];

    assign value[0] = '0;

    // one clock gate per register, so a register clocks only when written
    for (genvar i = 1; i < 32; i++) begin : g_register
        logic        enable;
        logic        gated_clk;
        logic [31:0] q;

        assign enable = write_enable && write_addr == i;

        vpe_clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            q <= write_data;
        end

        assign value[i] = q;
    end

    assign read_data_a = value[read_addr_a];
    assign read_data_b = value[read_addr_b];

endmodule

`include "chains.svh"

module scan_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA = 16;

    logic clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // both clocks from one tester edge at 40 ns
    always #20 clk = ~clk;

    `DUT dut (
        .clk_core     (clk),
        .clk_fabric   (clk),
        .rst_core_n   (1'b1),
        .rst_fabric_n (1'b1),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    bit pattern [CHAINS][];
    int errors [CHAINS];
    int checked [CHAINS];
    int cycles;

    initial begin
        cycles = 0;
        for (int i = 0; i < CHAINS; i++) begin
            cycles = (2 * CHAIN_LENGTH[i] + EXTRA > cycles) ? 2 * CHAIN_LENGTH[i] + EXTRA : cycles;
        end
        for (int i = 0; i < CHAINS; i++) begin
            pattern[i] = new[cycles];
            for (int k = 0; k < cycles; k++) pattern[i][k] = $urandom_range(1);
        end

        // before rising edge k+1: bit k goes in, and bit k - length comes out
        for (int k = 0; k < cycles; k++) begin
            @(negedge clk);
            for (int i = 0; i < CHAINS; i++) begin
                if (k >= CHAIN_LENGTH[i] && k < 2 * CHAIN_LENGTH[i] + EXTRA) begin
                    checked[i]++;
                    if (scan_out[i] !== pattern[i][k - CHAIN_LENGTH[i]]) errors[i]++;
                end
                scan_in[i] = pattern[i][k];
            end
        end

        for (int i = 0; i < CHAINS; i++) begin
            $display("chain %0d: length %0d, %0d bits checked, %0d wrong", i, CHAIN_LENGTH[i], checked[i], errors[i]);
            if (errors[i] != 0 || checked[i] == 0) $error("chain %0d does not shift through %0d flops", i, CHAIN_LENGTH[i]);
        end
        $finish;
    end

endmodule

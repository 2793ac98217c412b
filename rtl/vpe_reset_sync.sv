module vpe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    // Assertion is synchronized too: a clear that acted at once would move SRAM enables and
    // addresses inside the macros' setup and hold window and could disturb stored words.
    always_ff @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // the tester drives the reset directly in scan mode
    assign rst_sync_n = scan_mode ? rst_n : stage2;

endmodule

module vpe_pixin (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        pix_valid,
    input  logic [63:0] pix_data,
    output logic        pix_ready,

    input  logic [8:0]  desc_addr,
    input  logic        desc_dest,
    input  logic [9:0]  desc_count,
    output logic        beat_accept,
    output logic        beat_written,
    output logic        pending,

    output logic        wr_req,
    output logic        wr_dest,
    output logic [8:0]  wr_addr,
    output logic [63:0] wr_data,
    input  logic        wr_ack
);

    logic        head_valid;
    logic [63:0] head_data;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic [1:0]  fill_next;
    logic [9:0]  count_next;

    assign beat_accept = pix_valid && pix_ready;
    assign beat_written = head_valid && wr_ack;
    assign pending = head_valid;

    assign fill_next = 2'(head_valid) + 2'(skid_valid) + 2'(beat_accept) - 2'(beat_written);
    assign count_next = (desc_count == 10'd0) ? 10'd0 : desc_count - 10'(beat_accept);

    // two-entry buffer, so pix_ready can come from a flop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
            pix_ready <= 1'b0;
        end else begin
            head_valid <= (fill_next != 2'd0);
            skid_valid <= (fill_next == 2'd2);
            pix_ready <= (fill_next != 2'd2) && (count_next != 10'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (!head_valid || beat_written) begin
            head_data <= skid_valid ? skid_data : pix_data;
        end
        // An empty skid register samples the port every cycle, so pix_valid never reaches the
        // enables of its 64 flops.
        if (!skid_valid) begin
            skid_data <= pix_data;
        end
    end

    assign wr_req = head_valid;
    assign wr_dest = desc_dest;
    assign wr_addr = desc_addr;
    assign wr_data = head_data;

endmodule

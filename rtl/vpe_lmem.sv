module vpe_lmem
    import vpe_cop_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         capture_clk,
    // S1 reads, from the issue cycle
    input  logic         a_read,
    input  logic [11:0]  a_ptr,
    input  logic         b_read,
    input  logic [5:0]   b_row,
    // result writer, from S9
    input  logic         wr_en,
    input  logic [9:0]   wr_word,
    input  logic [31:0]  wr_data,
    input  logic [3:0]   wr_bytes,
    // pixel writes
    input  logic         pix_wr_req,
    input  logic         pix_wr_dest,
    input  logic [8:0]   pix_wr_addr,
    input  logic [63:0]  pix_wr_data,
    output logic         pix_wr_ack,
    // banks
    output logic [3:0]   bank_en,
    output logic [3:0]   bank_we,
    output logic [31:0]  bank_addr,
    output logic [127:0] bank_wdata,
    output logic [127:0] bank_wmask,
    input  logic [127:0] bank_rdata,
    // current block
    output logic         curblk_en,
    output logic         curblk_we,
    output logic [5:0]   curblk_addr,
    output logic [63:0]  curblk_wdata,
    output logic [63:0]  curblk_wmask,
    input  logic [63:0]  curblk_rdata,
    // S2 capture
    output logic [127:0] a_data,
    output logic [63:0]  b_data
);

    // bank claims in priority order
    logic [3:0] write_claim;
    logic [3:0] read_claim;
    logic [3:0] pix_claim;
    logic       pix_banks_go;
    logic       pix_curblk_go;

    assign write_claim = wr_en ? 4'b0001 << wr_word[1:0] : 4'd0;
    assign read_claim = a_read ? window_banks(a_ptr[3:0]) : 4'd0;
    assign pix_claim = pix_wr_addr[0] ? 4'b1100 : 4'b0011;
    assign pix_banks_go = pix_wr_req && !pix_wr_dest && ((write_claim | read_claim) & pix_claim) == 4'd0;
    assign pix_curblk_go = pix_wr_req && pix_wr_dest && !b_read;
    assign pix_wr_ack = pix_banks_go | pix_curblk_go;

    // rows: banks below the start bank hold the following row
    logic [7:0] read_row;
    logic [7:0] read_row_next;

    assign read_row = a_ptr[11:4];
    assign read_row_next = a_ptr[11:4] + 8'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en <= '0;
            bank_we <= '0;
            bank_addr <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (write_claim[b]) begin
                    bank_en[b] <= 1'b1;
                    bank_we[b] <= 1'b1;
                    bank_addr[8*b +: 8] <= wr_word[9:2];
                end else if (read_claim[b]) begin
                    bank_en[b] <= 1'b1;
                    bank_we[b] <= 1'b0;
                    bank_addr[8*b +: 8] <= b < a_ptr[3:2] ? read_row_next : read_row;
                end else if (pix_banks_go && pix_claim[b]) begin
                    bank_en[b] <= 1'b1;
                    bank_we[b] <= 1'b1;
                    bank_addr[8*b +: 8] <= pix_wr_addr[8:1];
                end else begin
                    bank_en[b] <= 1'b0;
                    bank_we[b] <= 1'b0;
                end
            end
        end
    end

    // writes are byte-granular, so one flop drives the eight mask bits of a byte
    logic [15:0] byte_enable;

    always_ff @(posedge clk) begin
        for (int b = 0; b < 4; b++) begin
            if (write_claim[b]) begin
                bank_wdata[32*b +: 32] <= wr_data;
                byte_enable[4*b +: 4] <= wr_bytes;
            end else if (pix_banks_go && pix_claim[b]) begin
                bank_wdata[32*b +: 32] <= pix_wr_data[32*(b%2) +: 32];
                byte_enable[4*b +: 4] <= 4'hf;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            bank_wmask[8*i +: 8] = {8{byte_enable[i]}};
        end
    end

    // current block: reads first, then pixel writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            curblk_en <= 1'b0;
            curblk_we <= 1'b0;
            curblk_addr <= '0;
        end else begin
            curblk_en <= b_read | pix_curblk_go;
            curblk_we <= pix_curblk_go;
            if (b_read) begin
                curblk_addr <= b_row;
            end else if (pix_curblk_go) begin
                curblk_addr <= pix_wr_addr[5:0];
            end
        end
    end

    // only whole pixel beats are written here
    assign curblk_wmask = '1;

    always_ff @(posedge clk) begin
        if (pix_curblk_go) begin
            curblk_wdata <= pix_wr_data;
        end
    end

    // raw capture, no logic in front
    always_ff @(posedge capture_clk) begin
        a_data <= bank_rdata;
        b_data <= curblk_rdata;
    end

endmodule

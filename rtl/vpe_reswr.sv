module vpe_reswr
    import vpe_cop_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    // writer sets, from the registers
    input  logic [1:0]  wr_load,
    input  logic [11:0] wr_value,
    input  logic [47:0] wr_steps,
    input  logic [5:0]  wr_cfg,
    output logic [23:0] wr_ptrs,
    // S9
    input  logic        valid,
    input  logic [31:0] result,
    input  logic        wsel,
    input  logic        wstep,
    // result buffer
    output logic        rb_wr_en,
    output logic [7:0]  rb_wr_addr,
    output logic [31:0] rb_wr_data,
    output logic [31:0] rb_wr_mask,
    output logic        res_word_done,
    // banks, registered by the local memory
    output logic        bank_wr_en,
    output logic [9:0]  bank_wr_word,
    output logic [31:0] bank_wr_data,
    output logic [3:0]  bank_wr_bytes,
    output logic [3:0]  bank_wr_claim,
    // a write of this run is still to be done
    output logic        pending
);

    logic [11:0] pointer [2];
    logic [11:0] current;
    logic [2:0]  config_bits;
    logic        to_banks;
    logic [1:0]  packing;
    logic [11:0] step;

    assign current = pointer[wsel];
    assign config_bits = wr_cfg[3*wsel +: 3];
    assign to_banks = config_bits[0];
    assign packing = config_bits[2:1];
    assign step = wr_steps[24*wsel + 12*wstep +: 12];
    assign wr_ptrs = {pointer[1], pointer[0]};

    // word address, written bytes and data by packing
    logic [9:0]  word;
    logic [3:0]  bytes;
    logic [31:0] data;
    logic        last_lane;

    always_comb begin
        if (packing == PACK_WORD) begin
            word = current[9:0];
            bytes = 4'hf;
            data = result;
            last_lane = 1'b1;
        end else if (packing == PACK_HALFWORD) begin
            word = current[10:1];
            bytes = current[0] ? 4'hc : 4'h3;
            data = {2{result[15:0]}};
            last_lane = current[0];
        end else begin
            word = current[11:2];
            bytes = 4'h1 << current[1:0];
            data = {4{result[7:0]}};
            last_lane = current[1:0] == 2'd3;
        end
    end

    assign bank_wr_en = valid & to_banks;
    assign bank_wr_word = word;
    assign bank_wr_data = data;
    assign bank_wr_bytes = bytes;
    assign bank_wr_claim = bank_wr_en ? 4'b0001 << word[1:0] : 4'd0;
    assign res_word_done = valid & ~to_banks & last_lane;

    // pointers advance after every result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pointer[0] <= '0;
            pointer[1] <= '0;
        end else begin
            for (int set = 0; set < 2; set++) begin
                if (wr_load[set]) begin
                    pointer[set] <= wr_value;
                end else if (valid && wsel == set[0]) begin
                    pointer[set] <= pointer[set] + step;
                end
            end
        end
    end

    logic bank_write_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_wr_en <= 1'b0;
            bank_write_q <= 1'b0;
        end else begin
            rb_wr_en <= valid & ~to_banks;
            bank_write_q <= bank_wr_en;
        end
    end

    logic [3:0] rb_bytes;

    always_ff @(posedge clk) begin
        if (valid && !to_banks) begin
            rb_wr_addr <= word[7:0];
            rb_wr_data <= data;
            rb_bytes <= bytes;
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rb_wr_mask[8*i +: 8] = {8{rb_bytes[i]}};
        end
    end

    assign pending = rb_wr_en | bank_write_q;

endmodule

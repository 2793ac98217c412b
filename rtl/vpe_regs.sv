module vpe_regs (
    input  logic        clk,
    input  logic        rst_n,

    // core data bus
    input  logic        bus_req,
    input  logic        bus_we,
    input  logic [17:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic [31:0] bus_rdata,

    // bridge
    input  logic        run,
    input  logic        doorbell_write,
    input  logic [31:0] doorbell_wdata,
    input  logic        irq_clear,
    output logic [31:0] doorbell_value,
    output logic        irq_request,
    output logic        cop_active,

    // coprocessor
    output logic        cop_start,
    output logic [7:0]  cop_start_addr,
    input  logic        cop_busy,
    output logic        ag0_load,
    output logic [11:0] ag0_value,
    output logic [47:0] ag0_steps,
    input  logic [11:0] ag0_ptr,
    output logic        ag1_load,
    output logic [6:0]  ag1_value,
    output logic [27:0] ag1_steps,
    input  logic [6:0]  ag1_ptr,
    output logic [1:0]  wr_load,
    output logic [11:0] wr_value,
    output logic [47:0] wr_steps,
    output logic [5:0]  wr_cfg,
    input  logic [23:0] wr_ptrs,
    output logic        coef_we,
    output logic [3:0]  coef_index,
    output logic [15:0] coef_wdata,
    input  logic [15:0] coef_rdata,
    output logic        ring_room,
    input  logic        res_word_done,

    // pixel descriptor
    output logic [8:0]  pix_addr,
    output logic        pix_dest,
    output logic [9:0]  pix_count,
    input  logic        pix_accept,
    input  logic        pix_written,
    input  logic        pix_pending,

    // output descriptor
    output logic        out_start,
    output logic [7:0]  out_addr,
    output logic [8:0]  out_words,
    output logic [3:0]  out_kind,
    output logic        out_release,
    output logic [15:0] out_mb,
    input  logic        out_busy,
    input  logic        out_release_word
);

    localparam logic [5:0] COP_CTRL    = 6'h00;
    localparam logic [5:0] STATUS      = 6'h01;
    localparam logic [5:0] RES_COUNT   = 6'h02;
    localparam logic [5:0] RES_RELEASE = 6'h03;
    localparam logic [5:0] RING_MARGIN = 6'h04;
    localparam logic [5:0] DOORBELL    = 6'h05;
    localparam logic [5:0] IRQ         = 6'h06;
    localparam logic [5:0] AG0_PTR     = 6'h08;
    localparam logic [5:0] AG1_PTR     = 6'h0D;
    localparam logic [5:0] WR0_PTR     = 6'h12;
    localparam logic [5:0] WR0_STEP0   = 6'h13;
    localparam logic [5:0] WR0_STEP1   = 6'h14;
    localparam logic [5:0] WR0_CFG     = 6'h15;
    localparam logic [5:0] WR1_PTR     = 6'h16;
    localparam logic [5:0] WR1_STEP0   = 6'h17;
    localparam logic [5:0] WR1_STEP1   = 6'h18;
    localparam logic [5:0] WR1_CFG     = 6'h19;
    localparam logic [5:0] PIX_ADDR    = 6'h1A;
    localparam logic [5:0] PIX_COUNT   = 6'h1B;
    localparam logic [5:0] OUT_ADDR    = 6'h1C;
    localparam logic [5:0] OUT_CTRL    = 6'h1D;
    localparam logic [5:0] OUT_MB      = 6'h1E;

    logic        select;
    logic        write;
    logic        read;
    logic [5:0]  offset;
    logic [11:0] ag0_step [4];
    logic [6:0]  ag1_step [4];
    logic [11:0] wr_step [4];
    logic [2:0]  wr_config [2];
    logic [8:0]  res_count;
    logic [8:0]  ring_margin;
    logic [8:0]  res_count_next;
    logic [10:0] count_sum;
    logic [10:0] count_release;
    logic        doorbell_flag;
    logic [31:0] read_value;
    logic [1:0]  ag0_index;
    logic [1:0]  ag1_index;

    assign select = bus_req && (bus_addr[17:16] == 2'd3);
    assign write = select && bus_we;
    assign read = select && !bus_we;
    assign offset = bus_addr[7:2];

    // pointer and coefficient loads act at the write itself, so a load right after reads back the new value
    assign ag0_load = write && (offset == AG0_PTR);
    assign ag0_value = bus_wdata[11:0];
    assign ag1_load = write && (offset == AG1_PTR);
    assign ag1_value = bus_wdata[6:0];
    assign wr_load[0] = write && (offset == WR0_PTR);
    assign wr_load[1] = write && (offset == WR1_PTR);
    assign wr_value = bus_wdata[11:0];
    assign coef_we = write && (offset[5:4] == 2'd2);
    assign coef_index = offset[3:0];
    assign coef_wdata = bus_wdata[15:0];

    assign ag0_steps = {ag0_step[3], ag0_step[2], ag0_step[1], ag0_step[0]};
    assign ag1_steps = {ag1_step[3], ag1_step[2], ag1_step[1], ag1_step[0]};
    assign wr_steps = {wr_step[3], wr_step[2], wr_step[1], wr_step[0]};
    assign wr_cfg = {wr_config[1], wr_config[0]};

    // step and configuration registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 4; i++) begin
                ag0_step[i] <= 12'd0;
                ag1_step[i] <= 7'd0;
                wr_step[i] <= 12'd0;
            end
            wr_config[0] <= 3'd0;
            wr_config[1] <= 3'd0;
        end else if (write) begin
            for (int i = 0; i < 4; i++) begin
                if (offset == AG0_PTR + 6'(i + 1)) begin
                    ag0_step[i] <= bus_wdata[11:0];
                end
                if (offset == AG1_PTR + 6'(i + 1)) begin
                    ag1_step[i] <= bus_wdata[6:0];
                end
            end
            if (offset == WR0_STEP0) wr_step[0] <= bus_wdata[11:0];
            if (offset == WR0_STEP1) wr_step[1] <= bus_wdata[11:0];
            if (offset == WR1_STEP0) wr_step[2] <= bus_wdata[11:0];
            if (offset == WR1_STEP1) wr_step[3] <= bus_wdata[11:0];
            if (offset == WR0_CFG) wr_config[0] <= bus_wdata[2:0];
            if (offset == WR1_CFG) wr_config[1] <= bus_wdata[2:0];
        end
    end

    // coprocessor start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cop_start <= 1'b0;
            cop_start_addr <= 8'd0;
        end else begin
            cop_start <= write && (offset == COP_CTRL) && bus_wdata[31] && run && !cop_active;
            if (write && (offset == COP_CTRL)) begin
                cop_start_addr <= bus_wdata[7:0];
            end
        end
    end

    assign cop_active = cop_busy || cop_start;

    // result ring count
    // Ring room counts a new word at once but a release one cycle late, which keeps the
    // core's bus off the path to the flag and errs only towards waiting.
    assign count_release = (write && (offset == RES_RELEASE)) ? {2'd0, bus_wdata[8:0]} : 11'd0;
    assign count_sum = {2'd0, res_count} + {10'd0, res_word_done} - {10'd0, out_release_word} - count_release;
    always_comb begin
        if (count_sum[10]) begin
            res_count_next = 9'd0;
        end else if (count_sum[9]) begin
            res_count_next = 9'd511;
        end else begin
            res_count_next = count_sum[8:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_count <= 9'd0;
            ring_margin <= 9'd16;
            ring_room <= 1'b1;
        end else begin
            res_count <= res_count_next;
            if (write && (offset == RING_MARGIN)) begin
                ring_margin <= bus_wdata[8:0];
            end
            ring_room <= ({1'b0, res_count} + {9'd0, res_word_done} + {1'b0, ring_margin}) <= 10'd256;
        end
    end

    // mailbox and interrupt; the AHB doorbell write and the core's interrupt set win
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            doorbell_value <= 32'd0;
            doorbell_flag <= 1'b0;
            irq_request <= 1'b0;
        end else begin
            if (doorbell_write) begin
                doorbell_value <= doorbell_wdata;
                doorbell_flag <= 1'b1;
            end else if (write && (offset == DOORBELL)) begin
                doorbell_flag <= 1'b0;
            end
            if (write && (offset == IRQ) && bus_wdata[0]) begin
                irq_request <= 1'b1;
            end else if (irq_clear) begin
                irq_request <= 1'b0;
            end
        end
    end

    // pixel descriptor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_addr <= 9'd0;
            pix_dest <= 1'b0;
            pix_count <= 10'd0;
        end else begin
            if (write && (offset == PIX_ADDR)) begin
                pix_addr <= bus_wdata[8:0];
                pix_dest <= bus_wdata[15];
            end else if (pix_written) begin
                pix_addr <= pix_addr + 9'd1;
            end
            if (write && (offset == PIX_COUNT)) begin
                pix_count <= bus_wdata[9:0];
            end else if (pix_accept && (pix_count != 10'd0)) begin
                pix_count <= pix_count - 10'd1;
            end
        end
    end

    // output descriptor; the streamer takes the record fields at the go write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_addr <= 8'd0;
            out_mb <= 16'd0;
        end else if (write) begin
            if (offset == OUT_ADDR) out_addr <= bus_wdata[7:0];
            if (offset == OUT_MB) out_mb <= bus_wdata[15:0];
        end
    end

    assign out_start = write && (offset == OUT_CTRL) && bus_wdata[31] && !out_busy;
    assign out_words = {bus_wdata[8:1], 1'b0};
    assign out_kind = bus_wdata[15:12];
    assign out_release = bus_wdata[16];

    assign ag0_index = 2'(offset - AG0_PTR - 6'd1);
    assign ag1_index = 2'(offset - AG1_PTR - 6'd1);

    // read data, valid in the cycle after the grant
    always_comb begin
        read_value = 32'd0;
        case (offset)
            COP_CTRL: read_value = {31'd0, cop_active};
            STATUS: read_value = {28'd0, doorbell_flag, out_busy, (pix_count != 10'd0) || pix_pending, cop_active};
            RES_COUNT: read_value = {23'd0, res_count};
            RING_MARGIN: read_value = {23'd0, ring_margin};
            DOORBELL: read_value = doorbell_value;
            IRQ: read_value = {31'd0, irq_request};
            AG0_PTR: read_value = {20'd0, ag0_ptr};
            AG1_PTR: read_value = {25'd0, ag1_ptr};
            WR0_PTR: read_value = {20'd0, wr_ptrs[11:0]};
            WR0_STEP0: read_value = {20'd0, wr_step[0]};
            WR0_STEP1: read_value = {20'd0, wr_step[1]};
            WR0_CFG: read_value = {29'd0, wr_config[0]};
            WR1_PTR: read_value = {20'd0, wr_ptrs[23:12]};
            WR1_STEP0: read_value = {20'd0, wr_step[2]};
            WR1_STEP1: read_value = {20'd0, wr_step[3]};
            WR1_CFG: read_value = {29'd0, wr_config[1]};
            PIX_ADDR: read_value = {16'd0, pix_dest, 6'd0, pix_addr};
            PIX_COUNT: read_value = {22'd0, pix_count};
            OUT_ADDR: read_value = {24'd0, out_addr};
            OUT_CTRL: read_value = {31'd0, out_busy};
            OUT_MB: read_value = {16'd0, out_mb};
            default: begin
                if (offset >= AG0_PTR + 6'd1 && offset <= AG0_PTR + 6'd4) begin
                    read_value = {20'd0, ag0_step[ag0_index]};
                end else if (offset >= AG1_PTR + 6'd1 && offset <= AG1_PTR + 6'd4) begin
                    read_value = {25'd0, ag1_step[ag1_index]};
                end else if (offset[5:4] == 2'd2) begin
                    read_value = {16'd0, coef_rdata};
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_rdata <= 32'd0;
        end else if (read) begin
            bus_rdata <= read_value;
        end
    end

endmodule

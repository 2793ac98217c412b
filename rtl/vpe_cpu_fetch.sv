module vpe_cpu_fetch (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        run,
    output logic        imem_en,
    output logic [8:0]  imem_addr,
    input  logic [31:0] imem_rdata,
    input  logic        redirect,
    input  logic [8:0]  redirect_target,
    input  logic        pop,
    output logic        instr_valid,
    output logic [31:0] instr,
    output logic [8:0]  instr_pc
);

    logic [8:0]  fetch_pc;
    logic        read_pending;
    logic [31:0] slot [3];
    logic [1:0]  write_slot;
    logic [1:0]  read_slot;
    logic [1:0]  count;
    logic [2:0]  committed;

    // a read is issued only if its word finds a free slot even when decode
    // takes nothing in this cycle or the next, because decode stalls come
    // late from the bus grant and must not reach the address or enable
    assign committed = {1'b0, count} + {2'b0, read_pending};
    assign imem_en   = run & (committed <= 3'd2);
    assign imem_addr = fetch_pc;

    // program memory output straight into the slots
    for (genvar i = 0; i < 3; i++) begin : g_slot
        always_ff @(posedge clk) begin
            if (read_pending && write_slot == i) begin
                slot[i] <= imem_rdata;
            end
        end
    end

    assign instr_valid = count != 2'd0;

    always_comb begin
        case (read_slot)
            2'd0:    instr = slot[0];
            2'd1:    instr = slot[1];
            default: instr = slot[2];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_pc     <= '0;
            read_pending <= 1'b0;
            write_slot   <= '0;
            read_slot    <= '0;
            count        <= '0;
            instr_pc     <= '0;
        end else if (!run) begin
            fetch_pc     <= '0;
            read_pending <= 1'b0;
            write_slot   <= '0;
            read_slot    <= '0;
            count        <= '0;
            instr_pc     <= '0;
        end else if (redirect) begin
            fetch_pc     <= redirect_target;
            read_pending <= 1'b0;
            write_slot   <= '0;
            read_slot    <= '0;
            count        <= '0;
            instr_pc     <= redirect_target;
        end else begin
            read_pending <= imem_en;
            if (imem_en) begin
                fetch_pc <= fetch_pc + 9'd1;
            end
            if (read_pending) begin
                write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
            end
            if (pop) begin
                read_slot <= read_slot == 2'd2 ? 2'd0 : read_slot + 2'd1;
                instr_pc  <= instr_pc + 9'd1;
            end
            count <= count + {1'b0, read_pending} - {1'b0, pop};
        end
    end

endmodule

module vpe_bridge (
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        clk_core,
    input  logic        rst_core_n,

    // fabric side
    input  logic        launch,
    input  logic [12:2] launch_addr,
    input  logic        launch_write,
    input  logic [3:0]  launch_mask,
    input  logic [31:0] launch_wdata,
    output logic        free,
    output logic        core_ready,
    output logic        done,
    output logic        done_error,
    output logic [31:0] done_rdata,
    input  logic        irq_request,
    output logic        irq_fabric,

    // core side, memories
    output logic        pmem_access,
    output logic        dmem_access,
    output logic        ucode_access,
    output logic        mem_write,
    output logic [8:0]  mem_addr,
    output logic        ucode_upper,
    output logic [31:0] mem_wdata,
    output logic [3:0]  mem_mask,
    input  logic [31:0] pmem_rdata,
    input  logic [31:0] dmem_rdata,
    input  logic [47:0] ucode_capture,
    input  logic        ucode_free,

    // core side, registers
    output logic        run,
    input  logic        cop_busy,
    output logic        doorbell_write,
    input  logic [31:0] doorbell_value,
    output logic        irq_clear
);

    localparam logic [31:0] ID_VALUE = 32'h0001_0004;

    typedef enum logic [2:0] {
        IDLE,
        ACCESS,
        CAPTURE,
        LATE,
        ANSWER
    } state_t;

    // holding registers, no reset
    logic [12:2] hold_addr;
    logic        hold_write;
    logic [3:0]  hold_mask;
    logic [31:0] hold_wdata;
    logic [31:0] hold_rdata;
    logic        hold_error;

    logic        request;
    logic        request_core;
    logic        acknowledge;
    logic        acknowledge_fabric;
    logic        fabric_ready;
    logic        armed;
    state_t      state;
    logic        pmem_enable;
    logic        dmem_enable;
    logic        ucode_enable;
    logic        error_q;
    logic        start;
    logic        target_pmem;
    logic        target_dmem;
    logic        target_ucode;
    logic        target_register;
    logic [31:0] register_rdata;
    logic [31:0] ucode_word;
    logic [31:0] pmem_capture;
    logic [31:0] dmem_capture;

    // fabric side of the handshake
    always_ff @(posedge clk_fabric) begin
        if (launch) begin
            hold_addr <= launch_addr;
            hold_write <= launch_write;
            hold_mask <= launch_mask;
            hold_wdata <= launch_wdata;
        end
    end

    // a core reset seen here ends a pending request with ERROR
    always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
        if (!rst_fabric_n) begin
            request <= 1'b0;
        end else if (launch) begin
            request <= 1'b1;
        end else if (done) begin
            request <= 1'b0;
        end
    end

    assign free = !request && !acknowledge_fabric;
    assign done = request && (acknowledge_fabric || !core_ready);
    assign done_error = !core_ready || hold_error;
    assign done_rdata = hold_rdata;

    // Each handshake synchronizer is reset by the domain that drives its input, so it keeps
    // following the other side through a reset of its own side.
    vpe_sync u_core_ready (
        .clk   (clk_fabric),
        .rst_n (rst_core_n),
        .d     (1'b1),
        .q     (core_ready)
    );

    vpe_sync u_acknowledge (
        .clk   (clk_fabric),
        .rst_n (rst_core_n),
        .d     (acknowledge),
        .q     (acknowledge_fabric)
    );

    vpe_sync u_irq (
        .clk   (clk_fabric),
        .rst_n (rst_fabric_n),
        .d     (irq_request),
        .q     (irq_fabric)
    );

    vpe_sync u_fabric_ready (
        .clk   (clk_core),
        .rst_n (rst_fabric_n),
        .d     (1'b1),
        .q     (fabric_ready)
    );

    vpe_sync u_request (
        .clk   (clk_core),
        .rst_n (rst_fabric_n),
        .d     (request),
        .q     (request_core)
    );

    // core side decode
    assign target_pmem = (hold_addr[12:11] == 2'd0);
    assign target_dmem = (hold_addr[12:11] == 2'd1);
    assign target_ucode = (hold_addr[12:11] == 2'd2);
    assign target_register = (hold_addr[12:11] == 2'd3);

    // A request still visible after a short core reset may be one that the fabric has already
    // answered with ERROR, so the core side waits to see the request low before taking one.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            armed <= 1'b0;
        end else if (!request_core) begin
            armed <= 1'b1;
        end
    end

    assign start = (state == IDLE) && armed && fabric_ready && request_core && !acknowledge;

    // access sequence
    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            pmem_enable <= 1'b0;
            dmem_enable <= 1'b0;
            ucode_enable <= 1'b0;
            error_q <= 1'b0;
            run <= 1'b0;
            doorbell_write <= 1'b0;
            irq_clear <= 1'b0;
        end else if (!fabric_ready) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            pmem_enable <= 1'b0;
            dmem_enable <= 1'b0;
            ucode_enable <= 1'b0;
            doorbell_write <= 1'b0;
            irq_clear <= 1'b0;
        end else begin
            doorbell_write <= 1'b0;
            irq_clear <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ACCESS;
                        pmem_enable <= target_pmem && !run;
                        dmem_enable <= target_dmem;
                        ucode_enable <= target_ucode;
                        error_q <= target_pmem && run;
                        if (target_register && hold_write) begin
                            if (hold_addr[3:2] == 2'd0) begin
                                run <= hold_wdata[0];
                            end
                            doorbell_write <= (hold_addr[3:2] == 2'd1);
                            irq_clear <= (hold_addr[3:2] == 2'd2) && hold_wdata[0];
                        end
                    end
                end
                ACCESS: begin
                    state <= CAPTURE;
                    pmem_enable <= 1'b0;
                    dmem_enable <= 1'b0;
                    ucode_enable <= 1'b0;
                    if (ucode_enable && !ucode_free) begin
                        error_q <= 1'b1;
                    end
                end
                CAPTURE: begin
                    state <= LATE;
                end
                LATE: begin
                    state <= ANSWER;
                    acknowledge <= 1'b1;
                end
                default: begin
                    if (!request_core) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // read data, loaded when the transfer is answered
    always_comb begin
        case (hold_addr[3:2])
            2'd0: register_rdata = {30'd0, cop_busy, run};
            2'd1: register_rdata = doorbell_value;
            2'd2: register_rdata = {31'd0, irq_request};
            default: register_rdata = ID_VALUE;
        endcase
    end

    // read capture, nothing in front of the memory outputs
    always_ff @(posedge clk_core) begin
        if (state == CAPTURE) begin
            pmem_capture <= pmem_rdata;
            dmem_capture <= dmem_rdata;
        end
    end

    // The microcode macro lies far from the bridge, so its word comes from the microsequencer's
    // capture register, which loads the macro's output every cycle.
    assign ucode_word = hold_addr[2] ? {16'd0, ucode_capture[47:32]} : ucode_capture[31:0];

    always_ff @(posedge clk_core) begin
        if (state == CAPTURE && fabric_ready) begin
            hold_error <= error_q;
        end
        if (state == LATE && fabric_ready) begin
            case (hold_addr[12:11])
                2'd0: hold_rdata <= pmem_capture;
                2'd1: hold_rdata <= dmem_capture;
                2'd2: hold_rdata <= ucode_word;
                default: hold_rdata <= register_rdata;
            endcase
        end
    end

    // memory port requests
    assign pmem_access = pmem_enable;
    assign dmem_access = dmem_enable;
    assign ucode_access = ucode_enable && ucode_free;
    assign mem_write = hold_write;
    assign mem_addr = hold_addr[10:2];
    assign ucode_upper = hold_addr[2];
    assign mem_wdata = hold_wdata;
    assign mem_mask = hold_mask;

endmodule

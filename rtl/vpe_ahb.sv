module vpe_ahb (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    output logic        launch,
    output logic [12:2] launch_addr,
    output logic        launch_write,
    output logic [3:0]  launch_mask,
    output logic [31:0] launch_wdata,
    input  logic        bridge_free,
    input  logic        core_ready,
    input  logic        done,
    input  logic        done_error,
    input  logic [31:0] done_rdata
);

    typedef enum logic [2:0] {
        IDLE,
        LAUNCH,
        WAIT,
        ERROR_FIRST,
        ERROR_LAST
    } state_t;

    state_t      state;
    logic [15:0] addr_q;
    logic        write_q;
    logic [2:0]  size_q;
    logic        accept;
    logic        ready_phase;
    logic        unmapped;
    logic        register_space;
    logic        bad_size;
    logic        refuse;
    logic [3:0]  mask;

    // a new address phase is sampled only while our own data phase is ending
    assign ready_phase = (state == IDLE) || (state == ERROR_LAST);
    assign accept = ready_phase && hsel && hready && htrans[1];

    // address phase capture
    always_ff @(posedge clk) begin
        if (accept) begin
            addr_q <= haddr;
            write_q <= hwrite;
            size_q <= hsize;
        end
    end

    // decode
    assign register_space = (addr_q[12:11] == 2'd3);
    assign unmapped = (addr_q[15:13] != 3'd0) || (register_space && (addr_q[10:4] != 7'd0));
    assign bad_size = (size_q > 3'd2) || (register_space && write_q && (size_q != 3'd2));
    assign refuse = unmapped || bad_size || !core_ready;

    always_comb begin
        case (size_q)
            3'd0: mask = 4'b0001 << addr_q[1:0];
            3'd1: mask = addr_q[1] ? 4'b1100 : 4'b0011;
            default: mask = 4'b1111;
        endcase
    end

    assign launch = (state == LAUNCH) && !refuse && bridge_free;
    assign launch_addr = addr_q[12:2];
    assign launch_write = write_q;
    assign launch_mask = mask;
    assign launch_wdata = hwdata;

    // data phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
        end else begin
            case (state)
                IDLE, ERROR_LAST: begin
                    hresp <= 1'b0;
                    if (accept) begin
                        state <= LAUNCH;
                        hreadyout <= 1'b0;
                    end else begin
                        state <= IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                LAUNCH: begin
                    if (refuse) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (bridge_free) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (done && done_error) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (done) begin
                        state <= IDLE;
                        hreadyout <= 1'b1;
                        hrdata <= done_rdata;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_LAST;
                    hreadyout <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                    hresp <= 1'b0;
                end
            endcase
        end
    end

endmodule

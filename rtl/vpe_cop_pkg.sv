package vpe_cop_pkg;

    // word kinds
    localparam logic [1:0] KIND_OP   = 2'd0;
    localparam logic [1:0] KIND_LOOP = 2'd1;
    localparam logic [1:0] KIND_CTRL = 2'd2;

    // control operations
    localparam logic [2:0] CTRL_JUMP  = 3'd1;
    localparam logic [2:0] CTRL_HALT  = 3'd2;
    localparam logic [2:0] CTRL_DRAIN = 3'd3;

    // wait conditions
    localparam logic [1:0] WAIT_ROOM_FIRST = 2'd1;
    localparam logic [1:0] WAIT_ROOM       = 2'd2;
    localparam logic [1:0] WAIT_DRAIN      = 2'd3;

    // first and out conditions
    localparam logic [1:0] WHEN_NEVER  = 2'd0;
    localparam logic [1:0] WHEN_ALWAYS = 2'd1;
    localparam logic [1:0] WHEN_LOOP0  = 2'd2;
    localparam logic [1:0] WHEN_LOOP1  = 2'd3;

    // operand modes
    localparam logic [1:0] MODE_SEGMENT = 2'd0;
    localparam logic [1:0] MODE_BYTES   = 2'd1;

    // lane operations
    localparam logic [1:0] ALU_ADD  = 2'd0;
    localparam logic [1:0] ALU_SUB  = 2'd1;
    localparam logic [1:0] ALU_ABS  = 2'd2;
    localparam logic [1:0] ALU_PASS = 2'd3;

    // saturation ranges
    localparam logic [1:0] SAT_S16 = 2'd0;
    localparam logic [1:0] SAT_U16 = 2'd1;
    localparam logic [1:0] SAT_S8  = 2'd2;
    localparam logic [1:0] SAT_U8  = 2'd3;

    // writer packing
    localparam logic [1:0] PACK_WORD     = 2'd0;
    localparam logic [1:0] PACK_HALFWORD = 2'd1;

    localparam int unsigned LANES = 4;

    typedef struct packed {
        logic [1:0]  kind;
        logic        a_rd;
        logic [1:0]  a_mode;
        logic [2:0]  a_step;
        logic        b_rd;
        logic [1:0]  b_mode;
        logic [2:0]  b_step;
        logic [1:0]  alu;
        logic        pack;
        logic        mul;
        logic [1:0]  cset;
        logic        acc_en;
        logic [1:0]  first;
        logic [1:0]  out;
        logic [3:0]  shift;
        logic [1:0]  sat;
        logic        wsel;
        logic        wstep;
        logic [1:0]  wait_on;
        logic [12:0] unused;
    } op_word_t;

    typedef struct packed {
        logic [1:0]  kind;
        logic [1:0]  loop;
        logic [7:0]  body_start;
        logic [7:0]  body_end;
        logic [11:0] count;
        logic [2:0]  a_exit;
        logic [2:0]  b_exit;
        logic [9:0]  unused;
    } loop_word_t;

    typedef struct packed {
        logic [1:0]  kind;
        logic [2:0]  op;
        logic [34:0] unused;
        logic [7:0]  target;
    } ctrl_word_t;

    // loop bookkeeping decided when a word is fetched
    typedef struct packed {
        logic [2:0] advance;
        logic [2:0] restart;
        logic [2:0] a_exit;
        logic [2:0] b_exit;
    } fetch_meta_t;

    // fields of an issued word, S1 to S3
    typedef struct packed {
        logic       a_rd;
        logic [1:0] a_mode;
        logic [3:0] a_offset;
        logic       b_rd;
        logic [1:0] b_mode;
        logic       b_half;
        logic [1:0] alu;
        logic       pack;
        logic       mul;
        logic [1:0] cset;
        logic       acc_en;
        logic       first;
        logic       out;
        logic [3:0] shift;
        logic [1:0] sat;
        logic       wsel;
        logic       wstep;
    } op_ctrl_t;

    // S4
    typedef struct packed {
        logic [1:0] alu;
        logic       pack;
        logic       mul;
        logic [1:0] cset;
        logic       acc_en;
        logic       first;
        logic       out;
        logic [3:0] shift;
        logic [1:0] sat;
        logic       wsel;
        logic       wstep;
    } lane_ctrl_t;

    // S5 to S7
    typedef struct packed {
        logic       acc_en;
        logic       first;
        logic       out;
        logic [3:0] shift;
        logic [1:0] sat;
        logic       wsel;
        logic       wstep;
    } acc_ctrl_t;

    // S8
    typedef struct packed {
        logic [3:0] shift;
        logic [1:0] sat;
        logic       wsel;
        logic       wstep;
    } out_ctrl_t;

    // banks touched by an eight-byte read at a byte offset within a 16-byte group
    function automatic logic [3:0] window_banks(input logic [3:0] offset);
        logic [3:0] span;
        logic [7:0] doubled;
        span = (offset[1:0] == 2'd0) ? 4'b0011 : 4'b0111;
        doubled = {span, span} << offset[3:2];
        return doubled[7:4] | doubled[3:0];
    endfunction

endpackage

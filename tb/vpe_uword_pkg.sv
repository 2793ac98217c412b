package vpe_uword_pkg;

  typedef logic [47:0] uword_t;

  // step fields: -1 for none, else the step register
  typedef struct {
    bit a_rd;
    int a_mode;
    int a_step;
    bit b_rd;
    int b_mode;
    int b_step;
    int alu;
    bit packed_mode;
    bit mul;
    int cset;
    bit acc_en;
    int first;
    int out;
    int shift;
    int sat;
    int wsel;
    int wstep;
    int wait_sel;
  } op_t;

  localparam int ALU_ADD = 0;
  localparam int ALU_SUB = 1;
  localparam int ALU_ABSDIFF = 2;
  localparam int ALU_PASS = 3;

  localparam int MODE_SEGMENT = 0;
  localparam int MODE_BYTES = 1;
  localparam int MODE_ZERO = 2;

  localparam int COND_NEVER = 0;
  localparam int COND_ALWAYS = 1;
  localparam int COND_LOOP0 = 2;
  localparam int COND_LOOP1 = 3;

  localparam int WAIT_NONE = 0;
  localparam int WAIT_ROOM_FIRST = 1;
  localparam int WAIT_ROOM = 2;
  localparam int WAIT_DRAIN = 3;

  localparam int CTRL_NOP = 0;
  localparam int CTRL_JUMP = 1;
  localparam int CTRL_HALT = 2;
  localparam int CTRL_DRAIN = 3;

  function automatic op_t op_none();
    op_t f;
    f.a_rd = 0;
    f.a_mode = 0;
    f.a_step = -1;
    f.b_rd = 0;
    f.b_mode = 0;
    f.b_step = -1;
    f.alu = 0;
    f.packed_mode = 0;
    f.mul = 0;
    f.cset = 0;
    f.acc_en = 0;
    f.first = 0;
    f.out = 0;
    f.shift = 0;
    f.sat = 0;
    f.wsel = 0;
    f.wstep = 0;
    f.wait_sel = 0;
    return f;
  endfunction

  function automatic logic [2:0] step_field(int step);
    if (step < 0)
      return 3'b000;
    return {1'b1, 2'(step)};
  endfunction

  function automatic uword_t op_word(op_t f);
    uword_t w;
    w = '0;
    w[47:46] = 2'd0;
    w[45] = f.a_rd;
    w[44:43] = 2'(f.a_mode);
    w[42:40] = step_field(f.a_step);
    w[39] = f.b_rd;
    w[38:37] = 2'(f.b_mode);
    w[36:34] = step_field(f.b_step);
    w[33:32] = 2'(f.alu);
    w[31] = f.packed_mode;
    w[30] = f.mul;
    w[29:28] = 2'(f.cset);
    w[27] = f.acc_en;
    w[26:25] = 2'(f.first);
    w[24:23] = 2'(f.out);
    w[22:19] = 4'(f.shift);
    w[18:17] = 2'(f.sat);
    w[16] = 1'(f.wsel);
    w[15] = 1'(f.wstep);
    w[14:13] = 2'(f.wait_sel);
    return w;
  endfunction

  function automatic uword_t loop_word(int k, int start, int last, int count, int a_exit, int b_exit);
    uword_t w;
    w = '0;
    w[47:46] = 2'd1;
    w[45:44] = 2'(k);
    w[43:36] = 8'(start);
    w[35:28] = 8'(last);
    w[27:16] = 12'(count);
    w[15:13] = step_field(a_exit);
    w[12:10] = step_field(b_exit);
    return w;
  endfunction

  function automatic uword_t ctrl_word(int op, int target);
    uword_t w;
    w = '0;
    w[47:46] = 2'd2;
    w[45:43] = 3'(op);
    w[7:0] = 8'(target);
    return w;
  endfunction

  function automatic uword_t halt_word();
    return ctrl_word(CTRL_HALT, 0);
  endfunction

  function automatic uword_t nop_word();
    uword_t w;
    w = '0;
    w[47:46] = 2'd3;
    return w;
  endfunction

endpackage

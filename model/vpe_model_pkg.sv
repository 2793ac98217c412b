package vpe_model_pkg;

  localparam logic [31:0] ID_VALUE = 32'h0001_0004;

  // control register offsets from 0x0003_0000
  localparam int REG_COP_CTRL    = 'h00;
  localparam int REG_STATUS      = 'h04;
  localparam int REG_RES_COUNT   = 'h08;
  localparam int REG_RES_RELEASE = 'h0C;
  localparam int REG_RING_MARGIN = 'h10;
  localparam int REG_DOORBELL    = 'h14;
  localparam int REG_IRQ         = 'h18;
  localparam int REG_AG0_PTR     = 'h20;
  localparam int REG_AG0_STEP    = 'h24;
  localparam int REG_AG1_PTR     = 'h34;
  localparam int REG_AG1_STEP    = 'h38;
  localparam int REG_WR0         = 'h48;
  localparam int REG_WR1         = 'h58;
  localparam int REG_PIX_ADDR    = 'h68;
  localparam int REG_PIX_COUNT   = 'h6C;
  localparam int REG_OUT_ADDR    = 'h70;
  localparam int REG_OUT_CTRL    = 'h74;
  localparam int REG_OUT_MB      = 'h78;
  localparam int REG_COEF        = 'h80;

  typedef struct {
    int unsigned addr;
    logic [31:0] data;
  } mem_write_t;

  class vpe_cop;

    logic [47:0] ucode [256];
    byte unsigned win [4096];
    bit win_valid [4096];
    longint win_written [4096];
    byte unsigned cur [512];
    bit cur_valid [512];
    logic [31:0] resbuf [256];
    logic [3:0] resbuf_valid [256];
    logic [15:0] coef [4][4];

    logic [11:0] ag0_ptr;
    logic [11:0] ag0_step [4];
    logic [6:0] ag1_ptr;
    logic [6:0] ag1_step [4];
    logic [11:0] wr_ptr [2];
    logic [11:0] wr_step [2][2];
    logic [2:0] wr_cfg [2];
    logic [8:0] ring_margin;
    int res_count;

    bit busy;
    logic [7:0] upc;
    bit loop_active [3];
    logic [7:0] loop_start [3];
    logic [7:0] loop_end [3];
    int loop_count [3];
    int loop_iter [3];
    logic [2:0] loop_aexit [3];
    logic [2:0] loop_bexit [3];
    logic [39:0] acc;
    bit acc_valid;

    longint issued;
    longint product_words;
    longint results;
    string errors [$];

    // for each OP word in issue order: the banks its read claims, as a mask,
    // and the bank its result is written into, else -1
    int claims [$];
    int write_banks [$];

    function new();
      foreach (win[i]) begin
        win[i] = 0;
        win_valid[i] = 0;
        win_written[i] = -1000;
      end
      foreach (cur[i]) begin
        cur[i] = 0;
        cur_valid[i] = 0;
      end
      foreach (resbuf[i]) begin
        resbuf[i] = 0;
        resbuf_valid[i] = 0;
      end
      foreach (ucode[i])
        ucode[i] = 0;
      issued = 0;
      product_words = 0;
      results = 0;
      reset();
    endfunction

    // register state after a core reset; memories are kept
    function void reset();
      foreach (coef[s, l])
        coef[s][l] = 0;
      ag0_ptr = 0;
      ag1_ptr = 0;
      foreach (ag0_step[i]) begin
        ag0_step[i] = 0;
        ag1_step[i] = 0;
      end
      for (int s = 0; s < 2; s++) begin
        wr_ptr[s] = 0;
        wr_step[s][0] = 0;
        wr_step[s][1] = 0;
        wr_cfg[s] = 0;
      end
      ring_margin = 16;
      res_count = 0;
      busy = 0;
      upc = 0;
      for (int k = 0; k < 3; k++)
        loop_active[k] = 0;
      acc = 0;
      acc_valid = 0;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void start(logic [7:0] address);
      busy = 1;
      upc = address;
      for (int k = 0; k < 3; k++)
        loop_active[k] = 0;
    endfunction

    function bit ring_room();
      return res_count + ring_margin <= 256;
    endfunction

    // pixel beat into the banks (dest 0) or the current block (dest 1)
    function void pixel_write(logic [8:0] address, bit dest, logic [63:0] data);
      for (int k = 0; k < 8; k++) begin
        if (dest) begin
          cur[8 * address[5:0] + k] = data[8*k +: 8];
          cur_valid[8 * address[5:0] + k] = 1;
        end else begin
          win[8 * address + k] = data[8*k +: 8];
          win_valid[8 * address + k] = 1;
        end
      end
    endfunction

    function logic [7:0] window_byte(int address, bit used);
      int a;
      a = address & 4095;
      if (used) begin
        if (!win_valid[a])
          error($sformatf("microword %0d reads unwritten window byte %0d", upc, a));
        if (issued - win_written[a] <= 8)
          error($sformatf("microword %0d reads window byte %0d within 8 words of its write-back", upc, a));
      end
      return win[a];
    endfunction

    function logic [7:0] block_byte(int address, bit used);
      if (used && !cur_valid[address])
        error($sformatf("microword %0d reads unwritten current-block byte %0d", upc, address));
      return cur[address];
    endfunction

    function logic [31:0] shift_limit(logic [39:0] value, int shift, int sat);
      longint wide;
      longint low;
      longint high;
      wide = longint'(signed'(value));
      if (shift > 0)
        wide = (wide + (longint'(1) << (shift - 1))) >>> shift;
      case (sat)
        0: begin low = -32768; high = 32767; end
        1: begin low = 0; high = 65535; end
        2: begin low = -128; high = 127; end
        default: begin low = 0; high = 255; end
      endcase
      if (wide < low)
        wide = low;
      if (wide > high)
        wide = high;
      return wide[31:0];
    endfunction

    function void write_result(logic [31:0] value, int set, bit step_select);
      logic [11:0] pointer;
      logic [31:0] data;
      logic [31:0] mask;
      int word;
      bit last_lane;
      pointer = wr_ptr[set];
      case (wr_cfg[set][2:1])
        0: begin
          word = pointer;
          data = value;
          mask = 32'hFFFF_FFFF;
          last_lane = 1;
        end
        1: begin
          word = pointer >> 1;
          data = {2{value[15:0]}};
          mask = pointer[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
          last_lane = pointer[0];
        end
        2: begin
          word = pointer >> 2;
          data = {4{value[7:0]}};
          mask = 32'hFF << (8 * pointer[1:0]);
          last_lane = pointer[1:0] == 3;
        end
        default: begin
          error($sformatf("writer set %0d has packing 3", set));
          return;
        end
      endcase
      if (wr_cfg[set][0]) begin
        word = word & 1023;
        write_banks[write_banks.size() - 1] = word & 3;
        for (int k = 0; k < 4; k++)
          if (mask[8*k]) begin
            win[4 * word + k] = data[8*k +: 8];
            win_valid[4 * word + k] = 1;
            win_written[4 * word + k] = issued;
          end
      end else begin
        word = word & 255;
        resbuf[word] = (resbuf[word] & ~mask) | (data & mask);
        for (int k = 0; k < 4; k++)
          if (mask[8*k])
            resbuf_valid[word][k] = 1;
        if (last_lane)
          res_count = (res_count + 1) & 511;
      end
      results++;
      wr_ptr[set] = pointer + wr_step[set][step_select];
    endfunction

    function void do_op(logic [47:0] w);
      bit a_rd;
      bit b_rd;
      int a_mode;
      int b_mode;
      int alu;
      bit packed_mode;
      bit mul;
      int cset;
      bit acc_en;
      int first_sel;
      int out_sel;
      bit first_now;
      bit out_now;
      logic [7:0] abyte [8];
      logic [7:0] bbyte [8];
      logic [15:0] aop [4];
      logic [15:0] bop [4];
      logic [39:0] sum;
      logic [6:0] q;
      int claim;
      a_rd = w[45];
      a_mode = w[44:43];
      b_rd = w[39];
      b_mode = w[38:37];
      alu = w[33:32];
      packed_mode = w[31];
      mul = w[30];
      cset = w[29:28];
      acc_en = w[27];
      first_sel = w[26:25];
      out_sel = w[24:23];
      if (w[12:0] != 0)
        error($sformatf("microword %0d has nonzero bits 12:0", upc));

      // a read claims the banks of every word that bytes p to p+7 touch
      claim = 0;
      if (a_rd)
        for (int k = 0; k < 8; k++)
          claim = claim | (1 << (((ag0_ptr + k) >> 2) & 3));
      claims.push_back(claim);
      write_banks.push_back(-1);

      q = ag1_ptr;
      for (int k = 0; k < 8; k++) begin
        abyte[k] = window_byte(ag0_ptr + k, a_rd && ((a_mode == 0) || (a_mode == 1 && k < 4)));
        bbyte[k] = block_byte(8 * q[6:1] + k, b_rd && ((b_mode == 0) || (b_mode == 1 && (k >> 2) == q[0])));
      end
      for (int i = 0; i < 4; i++) begin
        aop[i] = 0;
        bop[i] = 0;
        if (a_rd && a_mode == 0)
          aop[i] = {abyte[2*i+1], abyte[2*i]};
        if (a_rd && a_mode == 1)
          aop[i] = {8'd0, abyte[i]};
        if (b_rd && b_mode == 0)
          bop[i] = {bbyte[2*i+1], bbyte[2*i]};
        if (b_rd && b_mode == 1)
          bop[i] = {8'd0, bbyte[4 * q[0] + i]};
      end

      sum = 0;
      for (int i = 0; i < 4; i++) begin
        int v;
        int a0;
        int a1;
        int b0;
        int b1;
        logic [31:0] lane;
        a0 = aop[i][7:0];
        a1 = aop[i][15:8];
        b0 = bop[i][7:0];
        b1 = bop[i][15:8];
        if (packed_mode) begin
          case (alu)
            0: v = (a0 + b0) + (a1 + b1);
            1: v = (a0 - b0) + (a1 - b1);
            2: v = ((a0 > b0) ? a0 - b0 : b0 - a0) + ((a1 > b1) ? a1 - b1 : b1 - a1);
            default: v = a0 + a1;
          endcase
        end else begin
          int sa;
          int sb;
          sa = int'(signed'(aop[i]));
          sb = int'(signed'(bop[i]));
          case (alu)
            0: v = sa + sb;
            1: v = sa - sb;
            2: v = (sa > sb) ? sa - sb : sb - sa;
            default: v = sa;
          endcase
        end
        if (v > 32767)
          v = 32767;
        if (v < -32768)
          v = -32768;
        if (mul)
          lane = v * int'(signed'(coef[cset][i]));
        else
          lane = v;
        sum = sum + {{8{lane[31]}}, lane};
      end
      if (mul && a_rd)
        product_words++;

      first_now = (first_sel == 1) || (first_sel == 2 && loop_iter_of(0) == 1) || (first_sel == 3 && loop_iter_of(1) == 1);
      out_now = (out_sel == 1) || (out_sel == 2 && last_iteration(0)) || (out_sel == 3 && last_iteration(1));
      if (acc_en) begin
        if (!first_now && !acc_valid)
          error($sformatf("microword %0d accumulates onto an undefined accumulator", upc));
        acc = (first_now ? 40'd0 : acc) + sum;
        acc_valid = 1;
        if (out_now)
          write_result(shift_limit(acc, w[22:19], w[18:17]), w[16], w[15]);
      end
    endfunction

    function int loop_iter_of(int k);
      if (!loop_active[k]) begin
        error($sformatf("microword %0d tests loop %0d, which is not active", upc, k));
        return 0;
      end
      return loop_iter[k];
    endfunction

    function bit last_iteration(int k);
      if (!loop_active[k]) begin
        error($sformatf("microword %0d tests loop %0d, which is not active", upc, k));
        return 0;
      end
      return loop_iter[k] == loop_count[k];
    endfunction

    // one microword; 0 issued, 1 held by its wait field, 2 idle
    function int step();
      logic [47:0] w;
      logic [7:0] address;
      logic [7:0] next;
      bit own_a;
      bit own_b;
      int highest_left;
      if (!busy)
        return 2;
      w = ucode[upc];
      address = upc;

      if (w[47:46] == 0) begin
        case (w[14:13])
          1: if (loop_iter_of(0) == 1 && !ring_room()) return 1;
          2: if (!ring_room()) return 1;
          3: foreach (win_written[i]) win_written[i] = -1000;
          default: ;
        endcase
      end
      if (w[47:46] == 2 && w[45:43] == 3)
        foreach (win_written[i]) win_written[i] = -1000;

      next = address + 1;
      case (w[47:46])
        0: do_op(w);
        1: begin
          int k;
          k = w[45:44];
          if (k == 3) begin
            error($sformatf("loop word %0d names loop 3", address));
          end else begin
            loop_active[k] = 1;
            loop_start[k] = w[43:36];
            loop_end[k] = w[35:28];
            loop_count[k] = (w[27:16] == 0) ? 1 : int'(w[27:16]);
            loop_iter[k] = 1;
            loop_aexit[k] = w[15:13];
            loop_bexit[k] = w[12:10];
            if (w[35:28] < address + 3 || w[43:36] <= address)
              error($sformatf("loop word %0d breaks the set-up distance rule", address));
          end
        end
        2: begin
          case (w[45:43])
            1: next = w[7:0];
            2: begin
              busy = 0;
              issued++;
              return 0;
            end
            default: ;
          endcase
        end
        default: ;
      endcase

      own_a = 1;
      own_b = 1;
      highest_left = -1;
      if (!(w[47:46] == 2 && w[45:43] == 1)) begin
        bit any;
        bit moved;
        any = 0;
        moved = 0;
        for (int k = 0; k < 3; k++)
          if (loop_active[k] && loop_end[k] == address && !(w[47:46] == 1 && w[45:44] == k))
            any = 1;
        if (any) begin
          for (int k = 0; k < 3 && !moved; k++) begin
            if (loop_active[k] && loop_end[k] == address) begin
              if (loop_iter[k] < loop_count[k]) begin
                loop_iter[k]++;
                next = loop_start[k];
                moved = 1;
              end else begin
                loop_iter[k] = 1;
                highest_left = k;
              end
            end
          end
        end
      end
      if (highest_left >= 0) begin
        if (loop_aexit[highest_left][2]) begin
          own_a = 0;
          ag0_ptr = ag0_ptr + ag0_step[loop_aexit[highest_left][1:0]];
        end
        if (loop_bexit[highest_left][2]) begin
          own_b = 0;
          ag1_ptr = ag1_ptr + ag1_step[loop_bexit[highest_left][1:0]];
        end
      end
      if (w[47:46] == 0) begin
        if (own_a && w[42])
          ag0_ptr = ag0_ptr + ag0_step[w[41:40]];
        if (own_b && w[36])
          ag1_ptr = ag1_ptr + ag1_step[w[35:34]];
      end
      upc = next;
      issued++;
      return 0;
    endfunction

    // runs until halt; a wait that can never pass is reported
    function void run_to_halt(int limit = 2000000);
      int n;
      n = 0;
      while (busy && n < limit) begin
        if (step() == 1) begin
          error($sformatf("microword %0d waits for ring room that nobody releases", upc));
          busy = 0;
        end
        n++;
      end
      if (busy)
        error("microprogram did not halt");
    endfunction

  endclass

  class vpe_system;

    vpe_cop cop;
    logic [31:0] pmem [512];
    logic [31:0] dmem [512];
    bit dmem_valid [512];
    logic [31:0] x [32];
    logic [31:0] pc;

    logic [31:0] doorbell_value;
    bit doorbell_flag;
    logic [31:0] doorbell_queue [$];
    int doorbell_write_count [$];
    mem_write_t doorbell_writes [$];
    bit irq_pending;
    int irq_sets;
    logic [8:0] pix_addr;
    bit pix_dest;
    int pix_count;
    logic [7:0] out_addr;
    logic [15:0] out_mb;

    logic [63:0] pix_source [$];
    int pix_taken;
    // record beats as {first, last, data}
    logic [65:0] records [$];
    int record_count;

    longint instructions;
    bit stopped;
    int cop_speed;
    string errors [$];

    function new();
      cop = new();
      foreach (pmem[i])
        pmem[i] = 0;
      foreach (dmem[i]) begin
        dmem[i] = 0;
        dmem_valid[i] = 0;
      end
      pix_taken = 0;
      record_count = 0;
      irq_sets = 0;
      cop_speed = 3;
      reset();
    endfunction

    function void reset();
      cop.reset();
      foreach (x[i])
        x[i] = 0;
      pc = 0;
      doorbell_value = 0;
      doorbell_flag = 0;
      irq_pending = 0;
      pix_addr = 0;
      pix_dest = 0;
      pix_count = 0;
      out_addr = 0;
      out_mb = 0;
      instructions = 0;
      stopped = 0;
    endfunction

    function void error(string text);
      errors.push_back($sformatf("pc %03h: %s", pc, text));
    endfunction

    // a doorbell from the bus, with the data-memory words written just before it
    function void add_doorbell(logic [31:0] value);
      doorbell_queue.push_back(value);
      doorbell_write_count.push_back(0);
    endfunction

    function void add_doorbell_write(int unsigned address, logic [31:0] data);
      mem_write_t entry;
      entry.addr = address;
      entry.data = data;
      doorbell_writes.push_back(entry);
      doorbell_write_count[doorbell_write_count.size() - 1]++;
    endfunction

    function void emit_record(logic [31:0] control);
      int n;
      logic [63:0] header;
      n = control[8:0];
      header = {12'd0, control[15:12], out_mb, 16'(n / 2), 16'd0};
      records.push_back({1'b1, n == 0, header});
      for (int i = 0; i < n / 2; i++) begin
        int w0;
        int w1;
        w0 = (out_addr + 2 * i) & 255;
        w1 = (out_addr + 2 * i + 1) & 255;
        if (cop.resbuf_valid[w0] != 4'hF || cop.resbuf_valid[w1] != 4'hF)
          error($sformatf("record reads unwritten result-buffer word %0d or %0d", w0, w1));
        records.push_back({1'b0, i == n / 2 - 1, cop.resbuf[w1], cop.resbuf[w0]});
      end
      if (n % 2)
        error("record with an odd word count");
      if (control[16]) begin
        cop.res_count = cop.res_count - n;
        if (cop.res_count < 0)
          cop.res_count = 0;
      end
      record_count++;
    endfunction

    function logic [31:0] reg_read(int offset);
      case (offset)
        REG_COP_CTRL: return {31'd0, cop.busy};
        REG_STATUS: begin
          if (!doorbell_flag && doorbell_queue.size() > 0) begin
            doorbell_value = doorbell_queue.pop_front();
            repeat (doorbell_write_count.pop_front()) begin
              mem_write_t entry;
              entry = doorbell_writes.pop_front();
              dmem[entry.addr] = entry.data;
              dmem_valid[entry.addr] = 1;
            end
            doorbell_flag = 1;
          end
          return {28'd0, doorbell_flag, 1'b0, pix_count != 0, cop.busy};
        end
        REG_RES_COUNT: return 32'(cop.res_count);
        REG_RING_MARGIN: return {23'd0, cop.ring_margin};
        REG_DOORBELL: return doorbell_value;
        REG_IRQ: return {31'd0, irq_pending};
        REG_AG0_PTR: return {20'd0, cop.ag0_ptr};
        REG_AG1_PTR: return {25'd0, cop.ag1_ptr};
        REG_WR0: return {20'd0, cop.wr_ptr[0]};
        REG_WR0 + 4: return {20'd0, cop.wr_step[0][0]};
        REG_WR0 + 8: return {20'd0, cop.wr_step[0][1]};
        REG_WR0 + 12: return {29'd0, cop.wr_cfg[0]};
        REG_WR1: return {20'd0, cop.wr_ptr[1]};
        REG_WR1 + 4: return {20'd0, cop.wr_step[1][0]};
        REG_WR1 + 8: return {20'd0, cop.wr_step[1][1]};
        REG_WR1 + 12: return {29'd0, cop.wr_cfg[1]};
        REG_PIX_ADDR: return {16'd0, pix_dest, 6'd0, pix_addr};
        REG_PIX_COUNT: return 32'(pix_count);
        REG_OUT_ADDR: return {24'd0, out_addr};
        REG_OUT_CTRL: return 0;
        REG_OUT_MB: return {16'd0, out_mb};
        default: begin
          if (offset >= REG_AG0_STEP && offset < REG_AG0_STEP + 16)
            return {20'd0, cop.ag0_step[(offset - REG_AG0_STEP) / 4]};
          if (offset >= REG_AG1_STEP && offset < REG_AG1_STEP + 16)
            return {25'd0, cop.ag1_step[(offset - REG_AG1_STEP) / 4]};
          if (offset >= REG_COEF && offset < REG_COEF + 64)
            return {16'd0, cop.coef[(offset - REG_COEF) / 16][((offset - REG_COEF) / 4) % 4]};
          error($sformatf("read of unlisted register offset %02h", offset));
          return 0;
        end
      endcase
    endfunction

    function void reg_write(int offset, logic [31:0] value);
      bit parameter_write;
      parameter_write = 0;
      case (offset)
        REG_COP_CTRL: if (value[31] && !cop.busy) cop.start(value[7:0]);
        REG_RES_RELEASE: begin
          cop.res_count = cop.res_count - int'(value[8:0]);
          if (cop.res_count < 0)
            cop.res_count = 0;
        end
        REG_RING_MARGIN: cop.ring_margin = value[8:0];
        REG_DOORBELL: doorbell_flag = 0;
        REG_IRQ: if (value[0]) begin
          irq_pending = 1;
          irq_sets++;
        end
        REG_AG0_PTR: begin cop.ag0_ptr = value[11:0]; parameter_write = 1; end
        REG_AG1_PTR: begin cop.ag1_ptr = value[6:0]; parameter_write = 1; end
        REG_WR0: begin cop.wr_ptr[0] = value[11:0]; parameter_write = 1; end
        REG_WR0 + 4: begin cop.wr_step[0][0] = value[11:0]; parameter_write = 1; end
        REG_WR0 + 8: begin cop.wr_step[0][1] = value[11:0]; parameter_write = 1; end
        REG_WR0 + 12: begin cop.wr_cfg[0] = value[2:0]; parameter_write = 1; end
        REG_WR1: begin cop.wr_ptr[1] = value[11:0]; parameter_write = 1; end
        REG_WR1 + 4: begin cop.wr_step[1][0] = value[11:0]; parameter_write = 1; end
        REG_WR1 + 8: begin cop.wr_step[1][1] = value[11:0]; parameter_write = 1; end
        REG_WR1 + 12: begin cop.wr_cfg[1] = value[2:0]; parameter_write = 1; end
        REG_PIX_ADDR: begin
          pix_addr = value[8:0];
          pix_dest = value[15];
        end
        REG_PIX_COUNT: begin
          pix_count = value[9:0];
          while (pix_count > 0) begin
            if (pix_source.size() == 0) begin
              error("descriptor asks for more beats than the dma holds");
              pix_count = 0;
              break;
            end
            cop.pixel_write(pix_addr, pix_dest, pix_source.pop_front());
            pix_taken++;
            pix_addr++;
            pix_count--;
          end
        end
        REG_OUT_ADDR: out_addr = value[7:0];
        REG_OUT_CTRL: if (value[31]) emit_record(value);
        REG_OUT_MB: out_mb = value[15:0];
        default: begin
          if (offset >= REG_AG0_STEP && offset < REG_AG0_STEP + 16) begin
            cop.ag0_step[(offset - REG_AG0_STEP) / 4] = value[11:0];
            parameter_write = 1;
          end else if (offset >= REG_AG1_STEP && offset < REG_AG1_STEP + 16) begin
            cop.ag1_step[(offset - REG_AG1_STEP) / 4] = value[6:0];
            parameter_write = 1;
          end else if (offset >= REG_COEF && offset < REG_COEF + 64) begin
            cop.coef[(offset - REG_COEF) / 16][((offset - REG_COEF) / 4) % 4] = value[15:0];
            parameter_write = 1;
          end else begin
            error($sformatf("write of unlisted register offset %02h", offset));
          end
        end
      endcase
      if (parameter_write && cop.busy)
        error($sformatf("register %02h written while the coprocessor is busy", offset));
    endfunction

    // data side of the core; size 0 byte, 1 halfword, 2 word
    function logic [31:0] load(logic [31:0] address, int size);
      logic [17:0] a;
      logic [31:0] word;
      a = address[17:0];
      if (size == 1)
        a[0] = 0;
      if (size == 2)
        a[1:0] = 0;
      case (a[17:16])
        1: begin
          if (a[15:11] != 0)
            error($sformatf("load from unmapped address %05h", a));
          if (!dmem_valid[a[10:2]])
            error($sformatf("load from unwritten data-memory word %0d", a[10:2]));
          word = dmem[a[10:2]];
        end
        2: begin
          if (a[15:10] != 0)
            error($sformatf("load from unmapped address %05h", a));
          if (cop.resbuf_valid[a[9:2]] != 4'hF)
            error($sformatf("load from unwritten result-buffer word %0d", a[9:2]));
          word = cop.resbuf[a[9:2]];
        end
        3: begin
          if (a[15:8] != 0 || size != 2)
            error($sformatf("register access of size %0d at %05h", size, a));
          word = reg_read(a[7:0]);
        end
        default: word = 0;
      endcase
      case (size)
        0: return {24'd0, word[8*a[1:0] +: 8]};
        1: return {16'd0, word[16*a[1] +: 16]};
        default: return word;
      endcase
    endfunction

    function void store(logic [31:0] address, logic [31:0] value, int size);
      logic [17:0] a;
      logic [31:0] data;
      logic [31:0] mask;
      a = address[17:0];
      case (size)
        0: begin
          data = {4{value[7:0]}};
          mask = 32'hFF << (8 * a[1:0]);
        end
        1: begin
          a[0] = 0;
          data = {2{value[15:0]}};
          mask = 32'hFFFF << (16 * a[1]);
        end
        default: begin
          a[1:0] = 0;
          data = value;
          mask = 32'hFFFF_FFFF;
        end
      endcase
      case (a[17:16])
        1: begin
          if (a[15:11] != 0)
            error($sformatf("store to unmapped address %05h", a));
          if (size != 2 && !dmem_valid[a[10:2]])
            error($sformatf("partial store to unwritten data-memory word %0d", a[10:2]));
          dmem[a[10:2]] = (dmem[a[10:2]] & ~mask) | (data & mask);
          dmem_valid[a[10:2]] = 1;
        end
        2: begin
          if (a[15:10] != 0)
            error($sformatf("store to unmapped address %05h", a));
          cop.resbuf[a[9:2]] = (cop.resbuf[a[9:2]] & ~mask) | (data & mask);
          for (int k = 0; k < 4; k++)
            if (mask[8*k])
              cop.resbuf_valid[a[9:2]][k] = 1;
        end
        3: begin
          if (a[15:8] != 0 || size != 2)
            error($sformatf("register access of size %0d at %05h", size, a));
          reg_write(a[7:0], value);
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] mulh(logic [31:0] a, logic [31:0] b, bit a_signed, bit b_signed);
      logic [63:0] wa;
      logic [63:0] wb;
      logic [63:0] product;
      wa = a_signed ? {{32{a[31]}}, a} : {32'd0, a};
      wb = b_signed ? {{32{b[31]}}, b} : {32'd0, b};
      product = wa * wb;
      return product[63:32];
    endfunction

    // one instruction
    function void execute();
      logic [31:0] inst;
      logic [31:0] rs1;
      logic [31:0] rs2;
      logic [31:0] result;
      logic [31:0] next_pc;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [4:0] rd;
      logic [2:0] funct3;
      logic [6:0] funct7;
      bit write_rd;

      inst = pmem[pc[10:2]];
      rs1 = x[inst[19:15]];
      rs2 = x[inst[24:20]];
      rd = inst[11:7];
      funct3 = inst[14:12];
      funct7 = inst[31:25];
      imm_i = {{20{inst[31]}}, inst[31:20]};
      imm_s = {{20{inst[31]}}, inst[31:25], inst[11:7]};
      imm_b = {{19{inst[31]}}, inst[31], inst[7], inst[30:25], inst[11:8], 1'b0};
      imm_u = {inst[31:12], 12'd0};
      imm_j = {{11{inst[31]}}, inst[31], inst[19:12], inst[20], inst[30:21], 1'b0};
      next_pc = pc + 4;
      write_rd = 0;
      result = 0;

      case (inst[6:0])
        7'b0110111: begin result = imm_u; write_rd = 1; end
        7'b0010111: begin result = pc + imm_u; write_rd = 1; end
        7'b1101111: begin
          result = pc + 4;
          write_rd = 1;
          next_pc = pc + imm_j;
          if (imm_j == 0)
            stopped = 1;
        end
        7'b1100111: begin
          result = pc + 4;
          write_rd = 1;
          next_pc = (rs1 + imm_i) & ~32'd1;
          if (funct3 != 0)
            error("undefined jalr encoding");
        end
        7'b1100011: begin
          bit taken;
          case (funct3)
            0: taken = rs1 == rs2;
            1: taken = rs1 != rs2;
            4: taken = $signed(rs1) < $signed(rs2);
            5: taken = $signed(rs1) >= $signed(rs2);
            6: taken = rs1 < rs2;
            7: taken = rs1 >= rs2;
            default: begin
              taken = 0;
              error("undefined branch encoding");
            end
          endcase
          if (taken)
            next_pc = pc + imm_b;
        end
        7'b0000011: begin
          logic [31:0] value;
          case (funct3)
            0: begin value = load(rs1 + imm_i, 0); result = {{24{value[7]}}, value[7:0]}; end
            1: begin value = load(rs1 + imm_i, 1); result = {{16{value[15]}}, value[15:0]}; end
            2: result = load(rs1 + imm_i, 2);
            4: result = load(rs1 + imm_i, 0);
            5: result = load(rs1 + imm_i, 1);
            default: error("undefined load encoding");
          endcase
          write_rd = 1;
        end
        7'b0100011: begin
          if (funct3 > 2)
            error("undefined store encoding");
          store(rs1 + imm_s, rs2, funct3);
        end
        7'b0010011: begin
          case (funct3)
            0: result = rs1 + imm_i;
            1: begin
              result = rs1 << inst[24:20];
              if (funct7 != 0) error("undefined shift encoding");
            end
            2: result = ($signed(rs1) < $signed(imm_i)) ? 1 : 0;
            3: result = (rs1 < imm_i) ? 1 : 0;
            4: result = rs1 ^ imm_i;
            5: begin
              if (funct7 == 7'h20)
                result = int'(rs1) >>> inst[24:20];
              else
                result = rs1 >> inst[24:20];
              if (funct7 != 0 && funct7 != 7'h20) error("undefined shift encoding");
            end
            6: result = rs1 | imm_i;
            default: result = rs1 & imm_i;
          endcase
          write_rd = 1;
        end
        7'b0110011: begin
          write_rd = 1;
          if (funct7 == 7'h01) begin
            case (funct3)
              0: result = rs1 * rs2;
              1: result = mulh(rs1, rs2, 1, 1);
              2: result = mulh(rs1, rs2, 1, 0);
              3: result = mulh(rs1, rs2, 0, 0);
              4: begin
                if (rs2 == 0)
                  result = 32'hFFFF_FFFF;
                else if (rs1 == 32'h8000_0000 && rs2 == 32'hFFFF_FFFF)
                  result = rs1;
                else
                  result = int'(rs1) / int'(rs2);
              end
              5: result = (rs2 == 0) ? 32'hFFFF_FFFF : rs1 / rs2;
              6: begin
                if (rs2 == 0)
                  result = rs1;
                else if (rs1 == 32'h8000_0000 && rs2 == 32'hFFFF_FFFF)
                  result = 0;
                else
                  result = int'(rs1) % int'(rs2);
              end
              default: result = (rs2 == 0) ? rs1 : rs1 % rs2;
            endcase
          end else begin
            if (funct7 != 0 && !(funct7 == 7'h20 && (funct3 == 0 || funct3 == 5)))
              error("undefined register operation encoding");
            case (funct3)
              0: result = funct7[5] ? rs1 - rs2 : rs1 + rs2;
              1: result = rs1 << rs2[4:0];
              2: result = ($signed(rs1) < $signed(rs2)) ? 1 : 0;
              3: result = (rs1 < rs2) ? 1 : 0;
              4: result = rs1 ^ rs2;
              5: begin
                if (funct7[5])
                  result = int'(rs1) >>> rs2[4:0];
                else
                  result = rs1 >> rs2[4:0];
              end
              6: result = rs1 | rs2;
              default: result = rs1 & rs2;
            endcase
          end
        end
        7'b0001111: ;
        7'b1110011: ;
        default: error($sformatf("undefined instruction %08h", inst));
      endcase

      if (write_rd && rd != 0)
        x[rd] = result;
      pc = next_pc & 32'h7FF;
      instructions++;
    endfunction

    // firmware and coprocessor together, the coprocessor a few words per instruction
    function void run(longint limit = 5000000);
      while (!stopped && instructions < limit) begin
        execute();
        for (int k = 0; k < cop_speed; k++)
          void'(cop.step());
      end
      while (cop.busy && cop.step() != 1)
        ;
      if (!stopped)
        error("firmware did not reach its final loop");
      foreach (cop.errors[i])
        errors.push_back(cop.errors[i]);
      cop.errors.delete();
    endfunction

  endclass

endpackage

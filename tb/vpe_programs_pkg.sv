package vpe_programs_pkg;

  import vpe_rv32_pkg::*;
  import vpe_uword_pkg::*;
  import vpe_model_pkg::*;

  localparam int CORE_REGS = 'h30000;
  localparam int CORE_RESBUF = 'h20000;
  localparam int CORE_DMEM = 'h10000;

  // record kinds
  localparam int KIND_MV = 1;
  localparam int KIND_COEF = 2;
  localparam int KIND_DUMP = 3;
  localparam int KIND_TABLE = 4;
  localparam int KIND_CORE_MARK = 5;
  localparam int KIND_SEARCH_START = 12;
  localparam int KIND_SEARCH_END = 13;
  localparam int KIND_TRANSFORM_START = 14;
  localparam int KIND_TRANSFORM_END = 15;

  // microcode placement
  localparam int SEARCH_START = 0;
  localparam int TRANSFORM_START = 72;

  // data-memory table of the record test: macroblock number, then the words
  localparam int RECORD_TABLE = 400;
  localparam int RECORD_TABLE_WORDS = 64;

  // forward 4 x 4 integer transform rows
  localparam int TRANSFORM [4][4] = '{'{1, 1, 1, 1}, '{2, 1, -1, -2}, '{1, -1, -1, 1}, '{1, -2, 2, -1}};

  class fw_builder;

    word_t words [$];
    int labels [string];
    string fixup_label [$];
    int fixup_at [$];
    int unique_id;

    function new();
      unique_id = 0;
    endfunction

    function int here();
      return words.size() * 4;
    endfunction

    function string fresh(string stem);
      unique_id++;
      return $sformatf("%s_%0d", stem, unique_id);
    endfunction

    function void emit(word_t w);
      words.push_back(w);
    endfunction

    function void label(string name);
      if (labels.exists(name))
        $error("label %s defined twice", name);
      labels[name] = here();
    endfunction

    // branch or jump whose offset is filled in by resolve
    function void branch(int funct3, int rs1, int rs2, string target);
      fixup_label.push_back(target);
      fixup_at.push_back(words.size());
      emit(rv_branch(funct3, rs1, rs2, 0));
    endfunction

    function void jump(int rd, string target);
      fixup_label.push_back(target);
      fixup_at.push_back(words.size());
      emit(rv_jal(rd, 0));
    endfunction

    function void resolve();
      foreach (fixup_at[i]) begin
        word_t w;
        int offset;
        if (!labels.exists(fixup_label[i])) begin
          $error("label %s is not defined", fixup_label[i]);
          continue;
        end
        w = words[fixup_at[i]];
        offset = labels[fixup_label[i]] - fixup_at[i] * 4;
        if (w[6:0] == 7'b1101111)
          words[fixup_at[i]] = rv_jal(w[11:7], offset);
        else
          words[fixup_at[i]] = rv_branch(w[14:12], w[19:15], w[24:20], offset);
      end
      if (words.size() > 512)
        $error("program of %0d words does not fit", words.size());
    endfunction

    function void li(int rd, int value);
      int low;
      int high;
      low = value & 'hFFF;
      if (low >= 2048)
        low = low - 4096;
      high = (value - low) >>> 12;
      if (high != 0) begin
        emit(rv_lui(rd, high));
        if (low != 0)
          emit(rv_addi(rd, rd, low));
      end else begin
        emit(rv_addi(rd, ZERO, low));
      end
    endfunction

    function void mv(int rd, int rs);
      emit(rv_addi(rd, rs, 0));
    endfunction

    function void bases();
      li(A0, CORE_REGS);
      li(A1, CORE_RESBUF);
      li(A2, CORE_DMEM);
    endfunction

    function void set_reg(int offset, int value);
      if (value == 0) begin
        emit(rv_sw(ZERO, A0, offset));
      end else begin
        li(T0, value);
        emit(rv_sw(T0, A0, offset));
      end
    endfunction

    function void wait_status_clear(int mask);
      string top;
      top = fresh("status_clear");
      label(top);
      emit(rv_lw(T0, A0, REG_STATUS));
      emit(rv_andi(T0, T0, mask));
      branch(1, T0, ZERO, top);
    endfunction

    function void wait_status_set(int mask);
      string top;
      top = fresh("status_set");
      label(top);
      emit(rv_lw(T0, A0, REG_STATUS));
      emit(rv_andi(T0, T0, mask));
      branch(0, T0, ZERO, top);
    endfunction

    function void wait_count(int count);
      string top;
      top = fresh("count");
      li(T1, count);
      label(top);
      emit(rv_lw(T0, A0, REG_RES_COUNT));
      branch(6, T0, T1, top);
    endfunction

    function void release_words(int count);
      li(T0, count);
      emit(rv_sw(T0, A0, REG_RES_RELEASE));
    endfunction

    function void start_cop(int address);
      li(T0, 32'h8000_0000 | address);
      emit(rv_sw(T0, A0, REG_COP_CTRL));
    endfunction

    // record from result-buffer word address, after the streamer is idle
    function void send_record(int kind, int address, int count, bit release_words);
      wait_status_clear(4);
      set_reg(REG_OUT_ADDR, address);
      li(T0, 32'h8000_0000 | (release_words << 16) | (kind << 12) | count);
      emit(rv_sw(T0, A0, REG_OUT_CTRL));
    endfunction

    function void marker(int kind);
      li(T0, 32'h8000_0000 | (kind << 12));
      emit(rv_sw(T0, A0, REG_OUT_CTRL));
    endfunction

    function void pixel_load(int address, int count);
      wait_status_clear(2);
      set_reg(REG_PIX_ADDR, address);
      set_reg(REG_PIX_COUNT, count);
      wait_status_clear(2);
    endfunction

    function void doorbell_wait(int rd);
      wait_status_set(8);
      emit(rv_lw(rd, A0, REG_DOORBELL));
      emit(rv_sw(ZERO, A0, REG_DOORBELL));
    endfunction

    function void raise_irq();
      li(T0, 1);
      emit(rv_sw(T0, A0, REG_IRQ));
    endfunction

    function void finish();
      emit(rv_jal(ZERO, 0));
    endfunction

  endclass

  // images for one macroblock: a 48 x 48 search window, the current
  // macroblock (16 luma lines, then 8 lines of Cb and Cr side by side) and
  // its prediction in the same layout
  class workload_data;

    byte unsigned window [48*48];
    byte unsigned current [24*16];
    byte unsigned prediction [24*16];
    int mv_x;
    int mv_y;

    function void build(int seed);
      int unsigned state;
      state = seed * 2654435761 + 12345;
      foreach (window[i]) begin
        state = state * 1103515245 + 12345;
        window[i] = state[23:16];
      end
      state = state * 1103515245 + 12345;
      mv_x = int'(state[20:16] % 33) - 16;
      state = state * 1103515245 + 12345;
      mv_y = int'(state[20:16] % 33) - 16;
      for (int y = 0; y < 24; y++)
        for (int x = 0; x < 16; x++) begin
          int noise;
          int value;
          state = state * 1103515245 + 12345;
          noise = int'(state[18:16]) - 3;
          if (y < 16)
            value = window[48 * (16 + mv_y + y) + 16 + mv_x + x] + noise;
          else
            value = state[31:24];
          if (value < 0)
            value = 0;
          if (value > 255)
            value = 255;
          current[16 * y + x] = value;
          state = state * 1103515245 + 12345;
          value = value + int'(state[20:16]) - 16;
          if (value < 0)
            value = 0;
          if (value > 255)
            value = 255;
          prediction[16 * y + x] = value;
        end
    endfunction

    function void window_beats(ref logic [63:0] beats [$]);
      for (int a = 0; a < 288; a++) begin
        logic [63:0] beat;
        for (int k = 0; k < 8; k++)
          beat[8*k +: 8] = window[8 * a + k];
        beats.push_back(beat);
      end
    endfunction

    function void current_beats(ref logic [63:0] beats [$]);
      for (int a = 0; a < 48; a++) begin
        logic [63:0] beat;
        for (int k = 0; k < 8; k++)
          beat[8*k +: 8] = current[8 * a + k];
        beats.push_back(beat);
      end
    endfunction

    // Prediction row r of block b (raster order, four blocks to a row of the
    // macroblock) sits at line 4b + r, bytes 0 to 3, which is bank 0. The
    // first two blocks have a second copy in bytes 8 to 11 (bank 2), read
    // while the first intermediates go to banks 0 and 1. Lines 0 to 95. An
    // offset moves every row and copy along its line, as a prediction taken
    // at a motion vector that is not a multiple of eight pixels does.
    function void prediction_beats(ref logic [63:0] beats [$], input int offset = 0);
      byte unsigned lines [96*16];
      foreach (lines[i])
        lines[i] = 0;
      for (int b = 0; b < 24; b++)
        for (int r = 0; r < 4; r++)
          for (int i = 0; i < 4; i++) begin
            byte unsigned value;
            value = prediction[16 * (4 * (b / 4) + r) + 4 * (b % 4) + i];
            lines[16 * (4 * b + r) + offset + i] = value;
            if (b < 2)
              lines[16 * (4 * b + r) + 8 + offset + i] = value;
          end
      for (int a = 0; a < 192; a++) begin
        logic [63:0] beat;
        for (int k = 0; k < 8; k++)
          beat[8*k +: 8] = lines[8 * a + k];
        beats.push_back(beat);
      end
    endfunction

  endclass

  function automatic op_t zero_result(int wsel);
    op_t f;
    f = op_none();
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.wsel = wsel;
    return f;
  endfunction

  // full search: 33 x 33 candidates of 16 rows of two 8-pixel reads, with
  // bursts of 32 and 31 zero results around it that the firmware times
  function automatic void search_microcode(ref uword_t ucode [256]);
    int a;
    op_t f;
    a = SEARCH_START;
    ucode[a] = loop_word(2, a + 35, a + 36, 33, -1, -1);
    ucode[a+1] = loop_word(1, a + 35, a + 36, 33, 3, 1);
    ucode[a+2] = loop_word(0, a + 35, a + 36, 16, 2, 1);
    for (int i = 0; i < 32; i++)
      ucode[a + 3 + i] = op_word(zero_result(0));

    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_SEGMENT;
    f.a_step = 0;
    f.b_rd = 1;
    f.b_mode = MODE_SEGMENT;
    f.b_step = 0;
    f.alu = ALU_ABSDIFF;
    f.packed_mode = 1;
    f.acc_en = 1;
    f.first = COND_LOOP0;
    f.wait_sel = WAIT_ROOM_FIRST;
    ucode[a+35] = op_word(f);

    f.a_step = 1;
    f.first = COND_NEVER;
    f.out = COND_LOOP0;
    f.sat = 1;
    f.wait_sel = WAIT_NONE;
    ucode[a+36] = op_word(f);

    for (int i = 0; i < 31; i++)
      ucode[a + 37 + i] = op_word(zero_result(0));
    ucode[a+68] = halt_word();
  endfunction

  // Forward transform of the 24 blocks of a macroblock. Pass 1 forms one
  // row of (prediction - current) x coefficient set c per word, block by
  // block, and writes it as a halfword into the banks nine issue cycles
  // later. Groups of four results (rows 0 to 3 of one column) fill one
  // 8-byte pair of words, which pass 2 reads four times.
  //
  // A pass-1 read claims banks 0 and 1, so its write-backs go to banks 2
  // and 3. The first three groups are the exception: their write-backs land
  // while the first block and the start of the second read the bank 2 copy
  // of the prediction, so they go to banks 0 and 1. Pass 2 reads those three
  // groups first, which keeps it clear of the last nine write-backs of
  // pass 1 (banks 2 and 3).
  localparam int TRANSFORM_BURST = 3;
  localparam int TRANSFORM_ROW0 = TRANSFORM_BURST + 32;
  localparam int TRANSFORM_BODY = TRANSFORM_ROW0 + 64;
  localparam int TRANSFORM_PASS2 = TRANSFORM_BODY + 16;
  localparam int TRANSFORM_PASS2_BODY = TRANSFORM_PASS2 + 12;
  localparam int TRANSFORM_WORDS = TRANSFORM_PASS2_BODY + 5;

  // AG0 steps: next row, back to row 0, from a bank 2 copy to bank 0, and
  // from an unaligned prediction to the aligned intermediates
  localparam int AG0_ROW = 0;
  localparam int AG0_BACK = 1;
  localparam int AG0_COPY = 2;
  localparam int AG0_ALIGN = 3;

  // AG1 steps: next row, back to row 0, next block, next row of blocks
  localparam int AG1_ROW = 0;
  localparam int AG1_BACK = 1;
  localparam int AG1_BLOCK = 2;
  localparam int AG1_BLOCK_ROW = 3;

  function automatic op_t pass1_word(int block, int c, int r);
    op_t f;
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_BYTES;
    f.b_rd = 1;
    f.b_mode = MODE_BYTES;
    if (r < 3) begin
      f.a_step = AG0_ROW;
      f.b_step = AG1_ROW;
    end else if (c < 3) begin
      f.a_step = AG0_BACK;
      f.b_step = AG1_BACK;
    end else begin
      f.a_step = AG0_ROW;
      f.b_step = (block % 4 == 3) ? AG1_BLOCK_ROW : AG1_BLOCK;
    end
    if (block == 1 && c == 1 && r == 0)
      f.a_step = AG0_COPY;
    f.alu = ALU_SUB;
    f.mul = 1;
    f.cset = c;
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.wsel = 0;
    f.wstep = (r == 3) && !(block == 0 && c == 2);
    return f;
  endfunction

  function automatic op_t pass2_word(int k, int step);
    op_t f;
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_SEGMENT;
    f.a_step = (k == 3) ? step : -1;
    f.alu = ALU_PASS;
    f.mul = 1;
    f.cset = k;
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.wsel = 1;
    return f;
  endfunction

  // With realign set, the last word of pass 1 steps AG0 by AG0_ALIGN, so
  // that pass 2 reads its intermediates aligned after an unaligned pass 1.
  function automatic void transform_microcode(ref uword_t ucode [256], input bit realign = 0);
    int a;
    a = TRANSFORM_START;

    // blocks 4 to 23: four to a row of blocks, five rows
    ucode[a] = loop_word(0, a + TRANSFORM_BODY, a + TRANSFORM_BODY + 15, 4, -1, AG1_BLOCK_ROW);
    ucode[a+1] = loop_word(1, a + TRANSFORM_BODY, a + TRANSFORM_BODY + 15, 5, realign ? AG0_ALIGN : -1, -1);
    ucode[a+2] = loop_word(2, a + TRANSFORM_PASS2_BODY, a + TRANSFORM_PASS2_BODY + 3, 93, -1, -1);

    // zero results that the firmware times the start of pass 1 by
    for (int i = 0; i < 32; i++)
      ucode[a + TRANSFORM_BURST + i] = op_word(zero_result(1));

    // pass 1
    for (int block = 0; block < 4; block++)
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          ucode[a + TRANSFORM_ROW0 + 16 * block + 4 * c + r] = op_word(pass1_word(block, c, r));
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        ucode[a + TRANSFORM_BODY + 4 * c + r] = op_word(pass1_word(4, c, r));

    // pass 2: the three groups in banks 0 and 1, then 93 groups in banks 2 and 3
    for (int g = 0; g < 3; g++)
      for (int k = 0; k < 4; k++)
        ucode[a + TRANSFORM_PASS2 + 4 * g + k] = op_word(pass2_word(k, (g == 2) ? AG0_COPY : AG0_ROW));
    for (int k = 0; k < 4; k++)
      ucode[a + TRANSFORM_PASS2_BODY + k] = op_word(pass2_word(k, AG0_ROW));
    ucode[a + TRANSFORM_PASS2_BODY + 4] = halt_word();
  endfunction

  // Transform of one macroblock and its coefficient record, with S1 at the
  // next ring word. The prediction sits offset bytes along its lines.
  function automatic void transform_firmware(fw_builder b, int offset);
    // transform set-up: prediction in lines 0 to 95 from the bank 2 copy of
    // block 0, intermediates from line 96
    b.pixel_load(0, 192);
    b.set_reg(REG_AG0_PTR, 8 + offset);
    b.set_reg(REG_AG0_STEP + 4 * AG0_ROW, 16);
    b.set_reg(REG_AG0_STEP + 4 * AG0_BACK, -48 & 'hFFF);
    b.set_reg(REG_AG0_STEP + 4 * AG0_COPY, 8);
    if (offset != 0)
      b.set_reg(REG_AG0_STEP + 4 * AG0_ALIGN, (16 - offset) & 'hFFF);
    b.set_reg(REG_AG1_PTR, 0);
    b.set_reg(REG_AG1_STEP + 4 * AG1_ROW, 4);
    b.set_reg(REG_AG1_STEP + 4 * AG1_BACK, -12 & 'h7F);
    b.set_reg(REG_AG1_STEP + 4 * AG1_BLOCK, -11 & 'h7F);
    b.set_reg(REG_AG1_STEP + 4 * AG1_BLOCK_ROW, 1);
    b.set_reg(REG_WR0 + 0, 4 * 2 * 96);
    b.set_reg(REG_WR0 + 4, 1);
    b.set_reg(REG_WR0 + 8, 5);
    b.set_reg(REG_WR0 + 12, 3);
    b.emit(rv_slli(T0, S1, 1));
    b.emit(rv_sw(T0, A0, REG_WR1 + 0));
    b.set_reg(REG_WR1 + 4, 1);
    b.set_reg(REG_WR1 + 12, 2);
    b.start_cop(TRANSFORM_START);

    // both loads wait behind a burst of result writes: the first behind the
    // zero results before pass 1, the second behind pass 2
    b.wait_count(2);
    b.emit(rv_lw(T0, A1, 0));
    b.marker(KIND_TRANSFORM_START);
    b.wait_status_clear(4);
    b.wait_count(18);
    b.emit(rv_lw(T0, A1, 0));
    b.marker(KIND_TRANSFORM_END);
    b.wait_status_clear(1);
    b.release_words(16);
    b.emit(rv_addi(S1, S1, 16));
    b.emit(rv_andi(S1, S1, 255));
    b.wait_status_clear(4);
    b.emit(rv_sw(S1, A0, REG_OUT_ADDR));
    b.li(T0, 32'h8001_0000 | (KIND_COEF << 12) | 192);
    b.emit(rv_sw(T0, A0, REG_OUT_CTRL));
  endfunction

  // One record of S0[8:0] words copied from the data-memory table into the
  // result buffer, with the table's macroblock number.
  function automatic void record_firmware(fw_builder b);
    b.label("record_test");
    b.emit(rv_lw(T0, A2, 4 * RECORD_TABLE));
    b.emit(rv_sw(T0, A0, REG_OUT_MB));
    b.emit(rv_andi(S0, S0, 511));
    b.li(T1, 0);
    b.label("record_copy");
    b.emit(rv_slli(T2, T1, 2));
    b.emit(rv_add(T3, T2, A2));
    b.emit(rv_lw(T4, T3, 4 * (RECORD_TABLE + 1)));
    b.emit(rv_add(T3, T2, A1));
    b.emit(rv_sw(T4, T3, 0));
    b.emit(rv_addi(T1, T1, 1));
    b.branch(1, T1, S0, "record_copy");
    b.wait_status_clear(4);
    b.set_reg(REG_OUT_ADDR, 0);
    b.li(T0, 32'h8000_0000 | (KIND_TABLE << 12));
    b.emit(rv_or(T0, T0, S0));
    b.emit(rv_sw(T0, A0, REG_OUT_CTRL));
    b.wait_status_clear(4);
    b.raise_irq();
    b.finish();
  endfunction

  // firmware of the sustained workload: search, motion-vector record,
  // transform, coefficient record; a doorbell with bit 31 set runs the
  // record test instead when the program has it
  function automatic void workload_firmware(fw_builder b, bit overlap = 0, bit record_test = 0);
    b.bases();
    b.doorbell_wait(S0);
    if (record_test)
      b.branch(4, S0, ZERO, "record_test");
    b.emit(rv_sw(S0, A0, REG_OUT_MB));
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 4; l++)
        b.set_reg(REG_COEF + 16 * s + 4 * l, TRANSFORM[s][l] & 'hFFFF);

    // window into the banks, macroblock into the current block
    b.pixel_load(0, 288);
    b.pixel_load('h8000, 48);

    // search set-up
    b.set_reg(REG_AG0_PTR, 0);
    b.set_reg(REG_AG0_STEP + 0, 8);
    b.set_reg(REG_AG0_STEP + 4, 40);
    b.set_reg(REG_AG0_STEP + 8, -727 & 'hFFF);
    b.set_reg(REG_AG0_STEP + 12, -712 & 'hFFF);
    b.set_reg(REG_AG1_PTR, 0);
    b.set_reg(REG_AG1_STEP + 0, 2);
    b.set_reg(REG_AG1_STEP + 4, -62 & 'h7F);
    b.set_reg(REG_WR0 + 0, 0);
    b.set_reg(REG_WR0 + 4, 1);
    b.set_reg(REG_WR0 + 12, 2);
    b.set_reg(REG_RING_MARGIN, 40);
    b.start_cop(SEARCH_START);

    // The load below waits behind the burst of results at the start, so the
    // marker leaves a fixed time after the last word of the burst issued.
    b.wait_count(2);
    b.emit(rv_lw(T0, A1, 0));
    b.marker(KIND_SEARCH_START);
    b.wait_count(16);
    b.release_words(16);

    // spare current-block words filled while the search reads that memory
    // every cycle, so the beats wait for the whole search
    if (overlap) begin
      b.set_reg(REG_PIX_ADDR, 'h8000 | 48);
      b.set_reg(REG_PIX_COUNT, 16);
    end

    // s1 ring word, s2 words done, s3 best cost, s4 best candidate, s5 candidate
    b.li(S1, 16);
    b.li(S2, 0);
    b.li(S3, 'h10000);
    b.li(S4, 0);
    b.li(S5, 0);
    b.li(S6, 544);
    b.label("search_word");
    b.label("search_poll");
    b.emit(rv_lw(T0, A0, REG_RES_COUNT));
    b.branch(0, T0, ZERO, "search_poll");
    b.emit(rv_slli(T1, S1, 2));
    b.emit(rv_add(T1, T1, A1));
    b.emit(rv_lw(T2, T1, 0));
    b.emit(rv_addi(T0, ZERO, 1));
    b.emit(rv_sw(T0, A0, REG_RES_RELEASE));
    b.emit(rv_addi(S1, S1, 1));
    b.emit(rv_andi(S1, S1, 255));
    b.emit(rv_slli(T4, T2, 16));
    b.emit(rv_srli(T4, T4, 16));
    b.branch(7, T4, S3, "search_skip_low");
    b.mv(S3, T4);
    b.mv(S4, S5);
    b.label("search_skip_low");
    b.emit(rv_srli(T4, T2, 16));
    b.branch(7, T4, S3, "search_skip_high");
    b.mv(S3, T4);
    b.emit(rv_addi(S4, S5, 1));
    b.label("search_skip_high");
    b.emit(rv_addi(S5, S5, 2));
    b.emit(rv_addi(S2, S2, 1));
    b.branch(1, S2, S6, "search_word");

    // last candidate shares its word with the first result of the end burst
    b.label("search_last");
    b.emit(rv_lw(T0, A0, REG_RES_COUNT));
    b.branch(0, T0, ZERO, "search_last");
    b.emit(rv_slli(T1, S1, 2));
    b.emit(rv_add(T1, T1, A1));
    b.emit(rv_lw(T2, T1, 0));
    b.marker(KIND_SEARCH_END);
    b.emit(rv_addi(T0, ZERO, 1));
    b.emit(rv_sw(T0, A0, REG_RES_RELEASE));
    b.emit(rv_addi(S1, S1, 1));
    b.emit(rv_andi(S1, S1, 255));
    b.emit(rv_slli(T4, T2, 16));
    b.emit(rv_srli(T4, T4, 16));
    b.branch(7, T4, S3, "search_skip_final");
    b.mv(S3, T4);
    b.mv(S4, S5);
    b.label("search_skip_final");
    b.wait_count(15);
    b.release_words(15);
    b.emit(rv_addi(S1, S1, 15));
    b.emit(rv_andi(S1, S1, 255));
    b.wait_status_clear(1);

    // motion vector record: cost, then dy and dx as halfwords
    b.li(T0, 33);
    b.emit(rv_remu(T1, S4, T0));
    b.emit(rv_divu(T2, S4, T0));
    b.emit(rv_addi(T1, T1, -16));
    b.emit(rv_addi(T2, T2, -16));
    b.emit(rv_slli(T2, T2, 16));
    b.emit(rv_slli(T1, T1, 16));
    b.emit(rv_srli(T1, T1, 16));
    b.emit(rv_or(T2, T2, T1));
    b.emit(rv_slli(T3, S1, 2));
    b.emit(rv_add(T3, T3, A1));
    b.emit(rv_sw(S3, T3, 0));
    b.emit(rv_sw(T2, T3, 4));
    b.emit(rv_sw(S3, A2, 'h100));
    b.emit(rv_sw(T2, A2, 'h104));
    b.emit(rv_sw(S4, A2, 'h108));
    b.wait_status_clear(4);
    b.emit(rv_sw(S1, A0, REG_OUT_ADDR));
    b.li(T0, 32'h8000_0000 | (KIND_MV << 12) | 2);
    b.emit(rv_sw(T0, A0, REG_OUT_CTRL));
    b.emit(rv_addi(S1, S1, 2));
    b.emit(rv_andi(S1, S1, 255));
    b.wait_status_clear(4);

    transform_firmware(b, 0);
    b.wait_status_clear(4);
    b.emit(rv_lw(T0, A0, REG_RES_COUNT));
    b.emit(rv_sw(T0, A2, 'h10C));
    b.li(T0, 32'h600D);
    b.emit(rv_sw(T0, A2, 'h110));
    b.raise_irq();
    b.finish();
    if (record_test)
      record_firmware(b);
    b.resolve();
  endfunction

  // a coprocessor job: register settings, a start address and the result
  // words that go out as one record afterwards
  class cop_job;
    int start;
    int offsets [$];
    int values [$];
    int words;
    int kind;

    function void set(int offset, int value);
      offsets.push_back(offset);
      values.push_back(value);
    endfunction
  endclass

  // firmware that runs jobs one after the other; the load right after busy
  // falls checks that the last result is already in the buffer
  function automatic void job_firmware(fw_builder b, cop_job jobs [$]);
    b.bases();
    b.li(T1, 0);
    b.label("clear_resbuf");
    b.emit(rv_add(T2, A1, T1));
    b.emit(rv_sw(ZERO, T2, 0));
    b.emit(rv_addi(T1, T1, 4));
    b.li(T0, 1024);
    b.branch(1, T1, T0, "clear_resbuf");
    foreach (jobs[j]) begin
      foreach (jobs[j].offsets[i])
        b.set_reg(jobs[j].offsets[i], jobs[j].values[i]);
      b.start_cop(jobs[j].start);
      b.wait_status_clear(1);
      b.emit(rv_lw(T2, A1, 4 * ((jobs[j].words + 255) % 256)));
      b.emit(rv_sw(T2, A2, 4 * j));
      b.emit(rv_lw(T2, A0, REG_RES_COUNT));
      b.emit(rv_sw(T2, A2, 4 * j + 'h100));
      if (jobs[j].words > 0)
        b.send_record(jobs[j].kind, 0, jobs[j].words, 1);
      b.wait_status_clear(4);
      b.release_words(511);
    end
    b.raise_irq();
    b.finish();
    b.resolve();
  endfunction

  // ring consumer: a microprogram writes more words than the ring holds and
  // the firmware streams them out in records of a block as they arrive
  function automatic void ring_firmware(fw_builder b, int start, int blocks, int block_words);
    b.bases();
    b.set_reg(REG_WR0 + 0, 0);
    b.set_reg(REG_WR0 + 4, 1);
    b.set_reg(REG_WR0 + 12, 0);
    b.set_reg(REG_RING_MARGIN, 16);
    b.set_reg(REG_AG0_PTR, 0);
    b.set_reg(REG_AG0_STEP, 4);
    b.start_cop(start);
    b.li(S1, 0);
    b.li(S2, blocks);
    b.label("ring_block");
    b.wait_count(block_words);
    b.wait_status_clear(4);
    b.emit(rv_sw(S1, A0, REG_OUT_ADDR));
    b.li(T0, 32'h8001_0000 | (KIND_DUMP << 12) | block_words);
    b.emit(rv_sw(T0, A0, REG_OUT_CTRL));
    b.emit(rv_addi(S1, S1, block_words));
    b.emit(rv_andi(S1, S1, 255));
    b.emit(rv_addi(S2, S2, -1));
    b.branch(1, S2, ZERO, "ring_block");
    b.wait_status_clear(4);
    b.wait_status_clear(1);
    b.emit(rv_lw(T0, A0, REG_RES_COUNT));
    b.emit(rv_sw(T0, A2, 0));
    b.raise_irq();
    b.finish();
    b.resolve();
  endfunction

  localparam int REGISTER_WORDS = 256;

  localparam int WRITABLE_REGISTERS [38] = '{
      REG_RING_MARGIN, REG_AG0_PTR, REG_AG0_STEP, REG_AG0_STEP + 4, REG_AG0_STEP + 8, REG_AG0_STEP + 12,
      REG_AG1_PTR, REG_AG1_STEP, REG_AG1_STEP + 4, REG_AG1_STEP + 8, REG_AG1_STEP + 12,
      REG_WR0, REG_WR0 + 4, REG_WR0 + 8, REG_WR0 + 12, REG_WR1, REG_WR1 + 4, REG_WR1 + 8, REG_WR1 + 12,
      REG_PIX_ADDR, REG_OUT_ADDR, REG_OUT_MB,
      REG_COEF, REG_COEF + 4, REG_COEF + 8, REG_COEF + 12, REG_COEF + 16, REG_COEF + 20, REG_COEF + 24, REG_COEF + 28,
      REG_COEF + 32, REG_COEF + 36, REG_COEF + 40, REG_COEF + 44, REG_COEF + 48, REG_COEF + 52, REG_COEF + 56, REG_COEF + 60};

  localparam int READABLE_REGISTERS [7] = '{REG_COP_CTRL, REG_STATUS, REG_RES_COUNT, REG_DOORBELL, REG_IRQ, REG_PIX_COUNT, REG_OUT_CTRL};

  // Run right after a core reset: every control register at its reset value,
  // then written and read back, then read again with other data on the bus,
  // then the register file. Results go to data memory from word
  // REGISTER_WORDS.
  function automatic void registers_firmware(fw_builder b, int seed);
    int slot;
    b.bases();
    b.li(S11, CORE_DMEM + 4 * REGISTER_WORDS);
    slot = 0;
    foreach (READABLE_REGISTERS[k]) begin
      b.emit(rv_lw(T3, A0, READABLE_REGISTERS[k]));
      b.emit(rv_sw(T3, S11, 4 * slot));
      slot++;
    end
    foreach (WRITABLE_REGISTERS[k]) begin
      b.emit(rv_lw(T3, A0, WRITABLE_REGISTERS[k]));
      b.emit(rv_sw(T3, S11, 4 * slot));
      slot++;
    end

    b.li(T0, 32'h9E37_79B9 ^ seed);
    b.li(T1, 32'h0001_0DCD);
    foreach (WRITABLE_REGISTERS[k]) begin
      b.emit(rv_muldiv(0, T0, T0, T1));
      b.emit(rv_sw(T0, A0, WRITABLE_REGISTERS[k]));
      b.emit(rv_lw(T3, A0, WRITABLE_REGISTERS[k]));
      b.emit(rv_sw(T3, S11, 4 * slot));
      slot++;
    end
    b.li(T2, 32'h5A5A_A5A5);
    foreach (WRITABLE_REGISTERS[k]) begin
      b.emit(rv_lw(T3, A0, WRITABLE_REGISTERS[k]));
      b.emit(rv_sw(T3, S11, 4 * slot));
      slot++;
    end

    // each register keeps its own value while the others are written
    for (int r = 1; r < 32; r++)
      if (r != S11)
        b.li(r, 32'h0101_0101 * r + 32'h3000_0000);
    for (int r = 1; r < 32; r++)
      b.emit(rv_sw(r, S11, 4 * (slot + r)));
    slot += 32;
    if (REGISTER_WORDS + slot > 512)
      $error("register words run past the data memory");
    b.bases();
    b.raise_irq();
    b.finish();
    b.resolve();
  endfunction

  // Core waits. A block repeats a load or multiply, each followed by one
  // other instruction. The two blocks of a group differ only in a register
  // field that the format of that instruction does not use, which names the
  // destination of the load or multiply (LOADED) in the first block and
  // another register (OTHER) in the second. In the last group the field is
  // rs1 of an ADDI, so the first block has to wait.
  //
  // A JAL to the next word keeps only offset bit 11 free in its rs2 field
  // (the offset wraps within the 2 KiB program memory), so the two registers
  // can differ only in bit 0.
  localparam int LOADED = T0;
  localparam int OTHER = TP;
  localparam int WAIT_GROUPS = 5;
  localparam string WAIT_GROUP_NAMES [WAIT_GROUPS] = '{
      "rs2 of I-type and loads after a load", "rs2 of I-type and loads after a multiply",
      "rs2 of LUI, AUIPC and JAL after a load", "rs1 of LUI, AUIPC and JAL after a load",
      "rs1 of ADDI after a load"};

  function automatic void wait_pairs(fw_builder b, int group, int field);
    case (group)
      0: begin
        for (int f3 = 0; f3 < 8; f3++) begin
          b.emit(rv_lw(LOADED, A2, 0));
          if (f3 == 1)
            b.emit(rv_slli(T1, T2, field));
          else if (f3 == 5)
            b.emit(rv_srli(T1, T2, field));
          else
            b.emit(rv_opimm(f3, T1, T2, field));
        end
        b.emit(rv_lw(LOADED, A2, 0));
        b.emit(rv_srai(T1, T2, field));
        for (int f3 = 0; f3 < 6; f3++)
          if (f3 != 3) begin
            b.emit(rv_lw(LOADED, A2, 0));
            b.emit(rv_load(f3, T1, A2, field));
          end
      end
      1: begin
        for (int f3 = 0; f3 < 8; f3++) begin
          b.emit(rv_muldiv(f3 % 4, LOADED, T2, T3));
          b.emit((f3 < 4) ? rv_addi(T1, T2, field) : rv_lw(T1, A2, field));
        end
      end
      2: begin
        if (field >> 1 != 2)
          $error("register %0d cannot sit in the rs2 field of a JAL to the next word", field);
        repeat (2) begin
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_lui(T1, field << 8));
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_auipc(T1, field << 8));
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_jal(ZERO, 4 + 2048 * (field & 1)));
        end
      end
      3: begin
        repeat (2) begin
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_lui(T1, field << 3));
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_auipc(T1, field << 3));
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_jal(ZERO, 4 + (field << 15)));
        end
      end
      default: begin
        repeat (8) begin
          b.emit(rv_lw(LOADED, A2, 0));
          b.emit(rv_addi(T1, field, 1));
        end
      end
    endcase
  endfunction

  // marks before and after every block, with nothing else in between
  function automatic void core_wait_firmware(fw_builder b);
    b.bases();
    b.li(T2, 32'h8765_4321);
    b.li(T3, 32'h0000_9ABC);
    b.li(TP, 0);
    b.emit(rv_sw(T2, A2, 0));
    b.emit(rv_sw(T3, A2, 4));
    b.marker(KIND_CORE_MARK);
    for (int g = 0; g < WAIT_GROUPS; g++) begin
      wait_pairs(b, g, LOADED);
      b.marker(KIND_CORE_MARK);
      wait_pairs(b, g, OTHER);
      b.marker(KIND_CORE_MARK);
    end
    b.raise_irq();
    b.finish();
    b.resolve();
  endfunction

  // every instruction of RV32IM on chosen and random operands, results to data memory from word 128
  function automatic void isa_firmware(fw_builder b, int seed);
    int unsigned state;
    int slot;
    int operands [$];
    state = seed * 747796405 + 2891336453;
    slot = 0;
    state = state * 1103515245 + 12345;
    operands = '{32'h8000_0000, -1, -7, 0, 32'h7FFF_FFFF, 3, 0, 0};
    operands[6] = state;
    state = state * 1103515245 + 12345;
    operands[7] = state ^ 32'h0F0F_0000;
    b.bases();
    b.li(S11, CORE_DMEM + 256);

    // register operations and their immediate forms
    for (int i = 0; i < operands.size(); i += 2) begin
      int x;
      int y;
      x = operands[i];
      y = operands[i + 1];
      b.li(T1, x);
      b.li(T2, y);
      for (int f3 = 0; f3 < 8; f3++)
        for (int v = 0; v < 3; v++) begin
          int f7;
          f7 = (v == 0) ? 0 : (v == 1) ? 1 : 'h20;
          if (v == 2 && f3 != 0 && f3 != 5)
            continue;
          b.emit(rv_op(f7, f3, T3, T1, T2));
          b.emit(rv_sw(T3, S11, 4 * slot));
          slot++;
        end
      for (int f3 = 0; f3 < 8; f3++) begin
        int imm;
        state = state * 1103515245 + 12345;
        imm = int'(state[27:16]) - 2048;
        if (f3 == 1)
          b.emit(rv_slli(T3, T1, imm));
        else if (f3 == 5)
          b.emit((imm & 1) ? rv_srai(T3, T1, imm) : rv_srli(T3, T1, imm));
        else
          b.emit(rv_opimm(f3, T3, T1, imm));
        b.emit(rv_sw(T3, S11, 4 * slot));
        slot++;
      end
      // branches both ways
      for (int f3 = 0; f3 < 8; f3++) begin
        string skip;
        if (f3 == 2 || f3 == 3)
          continue;
        skip = b.fresh("branch");
        b.emit(rv_addi(T3, ZERO, 0));
        b.branch(f3, T1, T2, skip);
        b.emit(rv_addi(T3, ZERO, 1));
        b.label(skip);
        b.emit(rv_sw(T3, S11, 4 * slot));
        slot++;
      end
    end

    // dependent chains, division followed at once by its use, load-use
    b.li(T1, 1000003);
    b.li(T2, 97);
    b.emit(rv_muldiv(4, T3, T1, T2));
    b.emit(rv_add(T4, T3, T3));
    b.emit(rv_muldiv(6, T5, T4, T2));
    b.emit(rv_sw(T5, S11, 4 * slot));
    slot++;
    b.emit(rv_sw(T4, S11, 4 * slot));
    b.emit(rv_lw(T5, S11, 4 * slot));
    b.emit(rv_addi(T5, T5, 1));
    b.emit(rv_sw(T5, S11, 4 * slot + 4));
    slot += 2;

    // sizes and alignment in data memory and the result buffer
    b.li(T1, 32'h8899_AABB);
    b.emit(rv_sw(T1, A2, 0));
    b.emit(rv_sw(T1, A1, 16));
    b.emit(rv_sb(T1, A2, 1));
    b.emit(rv_sh(T1, A2, 2));
    b.emit(rv_sb(T2, A1, 19));
    b.emit(rv_sh(T2, A1, 16));
    for (int k = 0; k < 4; k++) begin
      b.emit(rv_lb(T3, A2, k));
      b.emit(rv_sw(T3, S11, 4 * slot));
      b.emit(rv_lbu(T3, A1, 16 + k));
      b.emit(rv_sw(T3, S11, 4 * slot + 4));
      b.emit(rv_lh(T3, A2, k));
      b.emit(rv_sw(T3, S11, 4 * slot + 8));
      b.emit(rv_lhu(T3, A1, 16 + k));
      b.emit(rv_sw(T3, S11, 4 * slot + 12));
      b.emit(rv_lw(T3, A2, k));
      b.emit(rv_sw(T3, S11, 4 * slot + 16));
      slot += 5;
    end

    // upper address bits ignored, the empty region reads 0 and drops stores
    b.li(T1, 32'hABC1_0000);
    b.emit(rv_lw(T3, T1, 0));
    b.emit(rv_sw(T3, S11, 4 * slot));
    b.li(T1, 32'h0000_1000);
    b.emit(rv_sw(T1, T1, 0));
    b.emit(rv_lw(T3, T1, 0));
    b.emit(rv_sw(T3, S11, 4 * slot + 4));
    slot += 2;

    // jumps and upper immediates
    b.emit(rv_jal(RA, 8));
    b.emit(rv_addi(RA, ZERO, 0));
    b.emit(rv_sw(RA, S11, 4 * slot));
    b.emit(rv_auipc(T3, 5));
    b.emit(rv_sw(T3, S11, 4 * slot + 4));
    b.emit(rv_auipc(T1, 0));
    b.emit(rv_jalr(RA, T1, 16));
    b.emit(rv_addi(T3, ZERO, 9));
    b.emit(rv_sw(T3, S11, 4 * slot + 8));
    b.emit(rv_sw(RA, S11, 4 * slot + 12));
    b.emit(rv_lui(T3, 'hABCDE));
    b.emit(rv_sw(T3, S11, 4 * slot + 16));
    slot += 5;

    // system instructions do nothing, writes to x0 are lost
    b.li(T3, 32'h1234_5678);
    b.li(T1, 32'h0000_0088);
    b.emit(rv_fence());
    b.emit(rv_ecall());
    b.emit(rv_ebreak());
    b.emit(rv_csr(1, T3, 'h300, T1));
    b.emit(rv_csr(2, T3, 'h305, T1));
    b.emit(rv_csr(5, T3, 'hF14, 3));
    b.emit(rv_sw(T3, S11, 4 * slot));
    b.emit(rv_addi(ZERO, ZERO, 5));
    b.emit(rv_sw(ZERO, S11, 4 * slot + 4));
    slot += 2;

    // control registers read back
    for (int k = 0; k < 10; k++) begin
      int offsets [10];
      offsets = '{REG_RING_MARGIN, REG_AG0_PTR, REG_AG0_STEP + 8, REG_AG1_PTR, REG_AG1_STEP + 4, REG_WR0, REG_WR1 + 12, REG_PIX_ADDR, REG_OUT_ADDR, REG_OUT_MB};
      if (k > 0) begin
        state = state * 1103515245 + 12345;
        b.set_reg(offsets[k], state[31:16] & ((k == 7) ? 'h81FF : 'hFFFF));
      end
      b.emit(rv_lw(T3, A0, offsets[k]));
      b.emit(rv_sw(T3, S11, 4 * slot));
      slot++;
    end
    b.emit(rv_lw(T3, A0, REG_STATUS));
    b.emit(rv_sw(T3, S11, 4 * slot));
    b.emit(rv_lw(T3, A0, REG_PIX_COUNT));
    b.emit(rv_sw(T3, S11, 4 * slot + 4));
    b.raise_irq();
    b.finish();
    b.resolve();
  endfunction

endpackage

--- a/tb/vpe_programs_pkg.sv
+++ b/tb/vpe_programs_pkg.sv
@@ -1061,4 +1061,365 @@
     b.resolve();
   endfunction
 
+  // Configuration writes while busy. The long run reads with every AG step
+  // register, multiplies by every coefficient and writes through both writer
+  // sets into the result buffer. The short run uses writer set 0 alone and
+  // reads no bank, so its length never depends on the other registers.
+  localparam int CONFIG_LONG_START = 0;
+  localparam int CONFIG_SHORT_START = 64;
+  localparam int CONFIG_SHORT_RESULTS = 12;
+  localparam int CONFIG_RESULT_WORDS = 144;
+  localparam int CONFIG_REGISTERS = 34;
+  localparam int CONFIG_WORDS = 256;
+  localparam int CONFIG_DELAY_WORD = 511;
+
+  // longest delay after the go write that a sled gives
+  localparam int CONFIG_SLED = 48;
+
+  // configuration register k: AG0_PTR to WR1_CFG, then COEF
+  function automatic int config_offset(int k);
+    return (k < 18) ? REG_AG0_PTR + 4 * k : REG_COEF + 4 * (k - 18);
+  endfunction
+
+  function automatic logic [31:0] config_field(int offset);
+    if (offset >= REG_COEF)
+      return 32'hFFFF;
+    if (offset == REG_WR0 + 12 || offset == REG_WR1 + 12)
+      return 32'h7;
+    if (offset >= REG_AG1_PTR && offset < REG_WR0)
+      return 32'h7F;
+    return 32'hFFF;
+  endfunction
+
+  function automatic bit config_pointer(int offset);
+    return offset inside {REG_AG0_PTR, REG_AG1_PTR, REG_WR0, REG_WR1};
+  endfunction
+
+  // settings of the long run; set 1 starts at word 96 in halfwords
+  function automatic int config_initial(int k);
+    int settings [18];
+    settings = '{1000, 8, 4072, 517, 129, 5, 1, 126, 9, 33, 0, 1, 1, 0, 192, 1, 1, 2};
+    if (k < 18)
+      return settings[k];
+    return ((((k - 18) * 23) % 97) - 48) & 'hFFFF;
+  endfunction
+
+  function automatic op_t config_long_word(int a_mode, int a_step, int b_mode, int b_step, int alu, bit packed_mode, int cset);
+    op_t f;
+    f = op_none();
+    f.a_rd = 1;
+    f.a_mode = a_mode;
+    f.a_step = a_step;
+    f.b_rd = 1;
+    f.b_mode = b_mode;
+    f.b_step = b_step;
+    f.alu = alu;
+    f.packed_mode = packed_mode;
+    f.mul = 1;
+    f.cset = cset;
+    f.acc_en = 1;
+    return f;
+  endfunction
+
+  function automatic void config_busy_microcode(ref uword_t ucode [256]);
+    int a;
+    op_t f [8];
+    a = CONFIG_LONG_START;
+    ucode[a] = loop_word(2, a + 4, a + 11, 4, 3, 3);
+    ucode[a + 1] = loop_word(1, a + 4, a + 11, 8, 2, 2);
+    ucode[a + 2] = loop_word(0, a + 4, a + 11, 16, 1, 1);
+    ucode[a + 3] = nop_word();
+    f[0] = config_long_word(MODE_SEGMENT, 0, MODE_SEGMENT, 0, ALU_ABSDIFF, 1, 0);
+    f[1] = config_long_word(MODE_BYTES, 1, MODE_BYTES, 1, ALU_SUB, 1, 1);
+    f[2] = config_long_word(MODE_SEGMENT, 2, MODE_SEGMENT, 2, ALU_ADD, 1, 2);
+    f[3] = config_long_word(MODE_BYTES, -1, MODE_SEGMENT, 3, ALU_PASS, 1, 3);
+    f[4] = config_long_word(MODE_SEGMENT, 3, MODE_BYTES, -1, ALU_ABSDIFF, 0, 1);
+    f[5] = config_long_word(MODE_SEGMENT, 0, MODE_SEGMENT, 0, ALU_SUB, 1, 3);
+    f[6] = config_long_word(MODE_BYTES, -1, MODE_BYTES, 1, ALU_ADD, 1, 2);
+    f[7] = config_long_word(MODE_SEGMENT, 0, MODE_SEGMENT, 0, ALU_ABSDIFF, 1, 0);
+    f[0].first = COND_LOOP0;
+
+    // 64 results to each set in the last iteration of loop 1, 32 to each at the end of loop 0
+    f[0].out = COND_LOOP1;
+    f[0].wsel = 1;
+    f[1].out = COND_LOOP1;
+    f[1].wstep = 1;
+    f[1].shift = 9;
+    f[3].out = COND_LOOP0;
+    f[3].shift = 12;
+    f[3].sat = 2;
+    f[7].out = COND_LOOP0;
+    f[7].shift = 11;
+    f[7].sat = 1;
+    f[7].wsel = 1;
+    f[7].wstep = 1;
+    foreach (f[n])
+      ucode[a + 4 + n] = op_word(f[n]);
+    ucode[a + 12] = halt_word();
+
+    a = CONFIG_SHORT_START;
+    for (int n = 0; n < CONFIG_SHORT_RESULTS; n++)
+      ucode[a + n] = op_word(zero_result(0));
+    ucode[a + CONFIG_SHORT_RESULTS] = halt_word();
+  endfunction
+
+  // words that the firmware leaves in data memory, from word CONFIG_WORDS,
+  // with the bits that a check compares
+  class word_checks;
+    int slot [$];
+    logic [31:0] mask [$];
+    logic [31:0] value [$];
+    string what [$];
+
+    function void add(int at, logic [31:0] bits, logic [31:0] expected, string text);
+      slot.push_back(at);
+      mask.push_back(bits);
+      value.push_back(expected);
+      what.push_back(text);
+    endfunction
+  endclass
+
+  // one stored word: register T3 to the next slot
+  function automatic void keep(fw_builder b, ref int slot);
+    b.emit(rv_sw(T3, S11, 0));
+    b.emit(rv_addi(S11, S11, 4));
+    slot++;
+  endfunction
+
+  function automatic void keep_status(fw_builder b, word_checks checks, ref int slot, input logic [31:0] bits,
+                                      input logic [31:0] expected, input string text);
+    b.emit(rv_lw(T3, A0, REG_STATUS));
+    checks.add(slot, bits, expected, text);
+    keep(b, slot);
+  endfunction
+
+  // end of a short run, with its results released
+  function automatic void settle(fw_builder b);
+    b.wait_status_clear(1);
+    b.release_words(511);
+  endfunction
+
+  // edge trials: register, then the values written while idle, in the cycle
+  // after the go write, in the last cycle with busy set and in the first with it clear
+  localparam int CONFIG_EDGES [8][5] = '{
+      '{REG_AG0_PTR, 'hA53, 'h5C6, 'hE39, 'h76D},
+      '{REG_AG0_STEP + 12, 'hB64, 'h7C9, 'h13A, 'h890},
+      '{REG_AG1_PTR, 'h75, 'h4C, 'h3B, 'h33},
+      '{REG_AG1_STEP + 8, 'h06, 'h4F, 'h3C, 'h56},
+      '{REG_WR0 + 8, 'h002, 'hF0F, 'hA0A, 'h003},
+      '{REG_WR1, 'hC40, 'h123, 'h456, 'h789},
+      '{REG_WR1 + 12, 1, 4, 5, 2},
+      '{REG_COEF + 44, 'h8001, 'h7FFF, 'h1234, 'hFEDC}};
+
+  // Configuration writes against a busy coprocessor. A sled is a row of
+  // no-operations ending in one register access. Entered by JALR at
+  // CONFIG_SLED - d words from its start, it makes that access d cycles
+  // later than at d = 0, so a STATUS read from one sled and a write from
+  // the other meet the same cycle of a short run. Register use: S3 the
+  // first delay at which busy reads 0, S4 the go word of the short run,
+  // S5 and S6 the access of each sled, S11 the next slot.
+  function automatic void config_busy_firmware(fw_builder b, word_checks checks);
+    int slot;
+    int probe_end;
+    int write_end;
+    slot = 0;
+
+    // sleds
+    b.jump(ZERO, "config_main");
+    repeat (CONFIG_SLED)
+      b.emit(rv_nop());
+    probe_end = b.here();
+    b.emit(rv_lw(T3, A0, REG_STATUS));
+    b.emit(rv_jalr(ZERO, RA, 0));
+    repeat (CONFIG_SLED)
+      b.emit(rv_nop());
+    write_end = b.here();
+    b.emit(rv_sw(T1, T5, 0));
+    b.emit(rv_jalr(ZERO, RA, 0));
+
+    // Edge trials for the register at T5: S7 written while idle, then S8
+    // right after the go write (refused), S9 in the last cycle in which busy
+    // reads 1 (refused) and S10 in the first in which it reads 0 (taken).
+    // Returns through GP.
+    b.label("config_edges");
+    b.emit(rv_sw(S7, T5, 0));
+    b.mv(T1, S8);
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    b.emit(rv_sw(T1, T5, 0));
+    settle(b);
+    b.emit(rv_lw(T3, T5, 0));
+    b.emit(rv_sw(T3, S11, 0));
+    b.emit(rv_lw(T3, A0, REG_STATUS));
+    b.emit(rv_sw(T3, S11, 4));
+    b.mv(T1, S9);
+    b.emit(rv_addi(T4, S3, -1));
+    b.emit(rv_slli(T4, T4, 2));
+    b.emit(rv_sub(T4, S6, T4));
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    b.emit(rv_jalr(RA, T4, 0));
+    settle(b);
+    b.emit(rv_lw(T3, T5, 0));
+    b.emit(rv_sw(T3, S11, 8));
+    b.emit(rv_lw(T3, A0, REG_STATUS));
+    b.emit(rv_sw(T3, S11, 12));
+    b.mv(T1, S10);
+    b.emit(rv_slli(T4, S3, 2));
+    b.emit(rv_sub(T4, S6, T4));
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    b.emit(rv_jalr(RA, T4, 0));
+    settle(b);
+    b.emit(rv_lw(T3, T5, 0));
+    b.emit(rv_sw(T3, S11, 16));
+    b.emit(rv_lw(T3, A0, REG_STATUS));
+    b.emit(rv_sw(T3, S11, 20));
+    b.emit(rv_addi(S11, S11, 24));
+    b.emit(rv_jalr(ZERO, GP, 0));
+
+    b.label("config_main");
+    b.bases();
+    b.pixel_load(0, 512);
+    b.pixel_load('h8000, 64);
+    b.li(S11, CORE_DMEM + 4 * CONFIG_WORDS);
+    b.li(S4, 32'h8000_0000 | CONFIG_SHORT_START);
+    b.li(S5, probe_end);
+    b.li(S6, write_end);
+
+    // long run, with a write in the cycle after the go write, then one to
+    // every configuration register of the value read with some bits inverted
+    for (int k = 0; k < CONFIG_REGISTERS; k++)
+      b.set_reg(config_offset(k), config_initial(k));
+    b.li(T1, 4);
+    b.li(T0, 32'h8000_0000 | CONFIG_LONG_START);
+    b.emit(rv_sw(T0, A0, REG_COP_CTRL));
+    b.emit(rv_sw(T1, A0, REG_WR0 + 12));
+    for (int range = 0; range < 2; range++) begin
+      string top;
+      top = b.fresh("config_invert");
+      b.emit(rv_addi(T2, A0, (range == 0) ? REG_AG0_PTR : REG_COEF));
+      b.emit(rv_addi(T6, A0, (range == 0) ? REG_PIX_ADDR : REG_COEF + 64));
+      b.label(top);
+      b.emit(rv_lw(T3, T2, 0));
+      b.emit(rv_xori(T3, T3, 'h5A5));
+      b.emit(rv_sw(T3, T2, 0));
+      b.emit(rv_addi(T2, T2, 4));
+      b.branch(1, T2, T6, top);
+    end
+    keep_status(b, checks, slot, 'h11, 'h11, "STATUS bit 4 after configuration writes during a run");
+
+    // a start while busy is ignored
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    keep_status(b, checks, slot, 'h11, 'h11, "STATUS bit 4 after a COP_CTRL write ignored while busy");
+
+    // other writes and reads
+    b.emit(rv_sw(ZERO, A0, REG_RES_RELEASE));
+    b.set_reg(REG_RING_MARGIN, 16);
+    b.emit(rv_sw(ZERO, A0, REG_DOORBELL));
+    b.emit(rv_sw(ZERO, A0, REG_IRQ));
+    b.set_reg(REG_OUT_MB, 'h1101);
+    b.emit(rv_sw(ZERO, A0, REG_OUT_ADDR));
+    b.emit(rv_sw(ZERO, A0, REG_PIX_ADDR));
+    b.emit(rv_sw(ZERO, A0, REG_COP_CTRL));
+    foreach (READABLE_REGISTERS[k])
+      b.emit(rv_lw(T3, A0, READABLE_REGISTERS[k]));
+    b.emit(rv_lw(T3, A0, REG_AG1_STEP + 4));
+    checks.add(slot, 'h7F, config_initial(7), "AG1_STEP1 read during a run");
+    keep(b, slot);
+    b.emit(rv_lw(T3, A0, REG_COEF + 20));
+    checks.add(slot, 'hFFFF, config_initial(23), "COEF of set 1, lane 1 read during a run");
+    keep(b, slot);
+    keep_status(b, checks, slot, 'h11, 'h11, "STATUS bit 4 after other writes and reads during a run");
+
+    // still set once the run has ended, and after a COP_CTRL write without go
+    b.wait_status_clear(1);
+    keep_status(b, checks, slot, 'h11, 'h10, "STATUS bit 4 after the run ended");
+    b.emit(rv_sw(ZERO, A0, REG_COP_CTRL));
+    keep_status(b, checks, slot, 'h11, 'h10, "STATUS bit 4 after a COP_CTRL write without go");
+
+    // every configuration register as the long run left it
+    for (int range = 0; range < 2; range++) begin
+      string top;
+      top = b.fresh("config_read");
+      b.emit(rv_addi(T2, A0, (range == 0) ? REG_AG0_PTR : REG_COEF));
+      b.emit(rv_addi(T6, A0, (range == 0) ? REG_PIX_ADDR : REG_COEF + 64));
+      b.label(top);
+      b.emit(rv_lw(T3, T2, 0));
+      b.emit(rv_sw(T3, S11, 0));
+      b.emit(rv_addi(S11, S11, 4));
+      b.emit(rv_addi(T2, T2, 4));
+      b.branch(1, T2, T6, top);
+    end
+    for (int k = 0; k < CONFIG_REGISTERS; k++) begin
+      if (!config_pointer(config_offset(k)))
+        checks.add(slot, config_field(config_offset(k)), config_initial(k),
+                   $sformatf("register %02h after refused writes", config_offset(k)));
+      slot++;
+    end
+    b.send_record(KIND_DUMP, 0, CONFIG_RESULT_WORDS, 1);
+    b.wait_status_clear(4);
+
+    // the next start clears the flag
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    keep_status(b, checks, slot, 'h11, 'h01, "STATUS bit 4 in the cycle after a starting COP_CTRL write");
+    settle(b);
+
+    // first delay at which STATUS bit 0 reads 0
+    b.li(S3, 0);
+    b.label("config_probe");
+    b.emit(rv_slli(T4, S3, 2));
+    b.emit(rv_sub(T4, S5, T4));
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    b.emit(rv_jalr(RA, T4, 0));
+    b.emit(rv_andi(T2, T3, 1));
+    settle(b);
+    b.branch(0, T2, ZERO, "config_found");
+    b.emit(rv_addi(S3, S3, 1));
+    b.li(T1, CONFIG_SLED + 1);
+    b.branch(4, S3, T1, "config_probe");
+    b.label("config_found");
+    b.emit(rv_sw(S3, A2, 4 * CONFIG_DELAY_WORD));
+
+    // one register of each kind at the edges of the run
+    foreach (CONFIG_EDGES[r]) begin
+      int offset;
+      logic [31:0] field;
+      offset = CONFIG_EDGES[r][0];
+      field = config_field(offset);
+      b.emit(rv_addi(T5, A0, offset));
+      b.li(S7, CONFIG_EDGES[r][1]);
+      b.li(S8, CONFIG_EDGES[r][2]);
+      b.li(S9, CONFIG_EDGES[r][3]);
+      b.li(S10, CONFIG_EDGES[r][4]);
+      b.jump(GP, "config_edges");
+      checks.add(slot, field, CONFIG_EDGES[r][1], $sformatf("register %02h written in the cycle after the go write", offset));
+      checks.add(slot + 1, 'h10, 'h10, $sformatf("STATUS bit 4 after a write to %02h in the cycle after the go write", offset));
+      checks.add(slot + 2, field, CONFIG_EDGES[r][1], $sformatf("register %02h written in the last cycle with busy set", offset));
+      checks.add(slot + 3, 'h10, 'h10, $sformatf("STATUS bit 4 after a write to %02h in the last cycle with busy set", offset));
+      checks.add(slot + 4, field, CONFIG_EDGES[r][4], $sformatf("register %02h written in the first cycle with busy clear", offset));
+      checks.add(slot + 5, 'h10, 'h00, $sformatf("STATUS bit 4 after a write to %02h in the first cycle with busy clear", offset));
+      slot += 6;
+    end
+
+    // left set for the core reset
+    b.li(T1, 'h77);
+    b.emit(rv_sw(S4, A0, REG_COP_CTRL));
+    b.emit(rv_sw(T1, A0, REG_COEF));
+    settle(b);
+    keep_status(b, checks, slot, 'h10, 'h10, "STATUS bit 4 before the core reset");
+    b.raise_irq();
+    b.finish();
+    b.resolve();
+    if (CONFIG_WORDS + slot > CONFIG_DELAY_WORD)
+      $error("configuration test words run into the delay word");
+  endfunction
+
+  // after a core reset: STATUS into the first word of the test
+  function automatic void config_reset_firmware(fw_builder b);
+    b.bases();
+    b.emit(rv_lw(T3, A0, REG_STATUS));
+    b.emit(rv_sw(T3, A2, 4 * CONFIG_WORDS));
+    b.raise_irq();
+    b.finish();
+    b.resolve();
+  endfunction
+
 endpackage
--- a/tb/vpe_tb.sv
+++ b/tb/vpe_tb.sv
@@ -552,7 +552,7 @@
 
     // halted: identity, run control, memories
     repeat (50) @(posedge clk_core);
-    u_ahb.read_expect(AHB_ID, 32'h0001_0004);
+    u_ahb.read_expect(AHB_ID, ID_VALUE);
     u_ahb.read_expect(AHB_RUN_CTRL, 0);
     u_ahb.read_expect(AHB_IRQ, 0);
     u_ahb.read_expect(AHB_DOORBELL, 0);
@@ -596,7 +596,7 @@
       u_ahb.transfer(1, AHB_DMEM + 16'h7F8, 3, 32'h1111_2222, unused, error, aborted);
       u_ahb.transfer(1, AHB_RUN_CTRL, 0, 32'h0000_0000, unused, error, aborted);
       u_ahb.transfer(0, AHB_ID, 1, 32'h0, unused, error, aborted);
-      u_ahb.read_expect(AHB_ID, 32'h0001_0004);
+      u_ahb.read_expect(AHB_ID, ID_VALUE);
       u_ahb.read_expect(AHB_RUN_CTRL, 0);
     end
 
@@ -612,7 +612,7 @@
     u_ahb.expect_error(1, 16'h2000);
     u_ahb.expect_error(0, 16'hFFFC);
     u_ahb.expect_error(0, 16'h8800);
-    u_ahb.read_expect(AHB_ID, 32'h0001_0004);
+    u_ahb.read_expect(AHB_ID, ID_VALUE);
 
     // firmware: answer a doorbell, run a long microprogram, answer again
     b = new();
@@ -677,7 +677,7 @@
     u_ahb.read_expect(AHB_RUN_CTRL, 1, 1);
     u_ahb.expect_error(0, AHB_PMEM);
     u_ahb.expect_error(1, AHB_PMEM + 16'h100);
-    u_ahb.read_expect(AHB_ID, 32'h0001_0004);
+    u_ahb.read_expect(AHB_ID, ID_VALUE);
 
     // the doorbell written while halted is still pending
     wait_irq(5000, "the first doorbell");
@@ -724,7 +724,7 @@
     scan_mode = 1;
     core_reset_pulse(3);
     wait_core_ready();
-    u_ahb.read_expect(AHB_ID, 32'h0001_0004);
+    u_ahb.read_expect(AHB_ID, ID_VALUE);
     u_ahb.read_expect(AHB_RUN_CTRL, 0);
     @(posedge clk_core);
     scan_mode = 0;
@@ -1455,6 +1455,23 @@
   endtask
 
 
+  // +seeds=N: the random test for N seeds from +seed, with a core reset before each further seed
+  task automatic test_random_seeds();
+    int seeds;
+    if (!$value$plusargs("seeds=%d", seeds))
+      seeds = 1;
+    for (int n = 0; n < seeds; n++) begin
+      if (n > 0) begin
+        set_run(0);
+        core_reset_pulse(3);
+        wait_core_ready();
+        seed++;
+        $display("random seed %0d", seed);
+      end
+      test_random();
+    end
+  endtask
+
   // workload images, program and microcode in place, model run, not started
   task automatic workload_setup(ref logic [63:0] beats [$], input bit record_test = 0);
     workload_data d;
@@ -1582,7 +1599,7 @@
         u_ahb.read(AHB_ID, data, error);
         if (error)
           error_count++;
-        else if (data !== 32'h0001_0004)
+        else if (data !== ID_VALUE)
           fail($sformatf("ID read after a core reset gave %h", data));
       end while (error && error_count < 20);
       if (error)
@@ -1709,7 +1726,7 @@
       if (!aborted && kind == 1 && !error && data !== 32'h3003_0003)
         fail($sformatf("read across a fabric reset gave %h", data));
       if (k % 2)
-        u_ahb.read_expect(AHB_ID, 32'h0001_0004);
+        u_ahb.read_expect(AHB_ID, ID_VALUE);
       else
         u_ahb.read_expect(AHB_DMEM + 16'(4 * 300), 32'h3003_0003);
       u_ahb.read(AHB_DMEM + 16'(4 * (200 + k)), data, error);
@@ -1766,6 +1783,62 @@
     workload_finish();
   endtask
 
+  // Configuration writes while the coprocessor is busy. The firmware leaves
+  // what it read in data memory, checked against the model and against the
+  // values that the specification gives.
+  task automatic check_words(word_checks checks);
+    foreach (checks.slot[i]) begin
+      logic [31:0] data;
+      bit error;
+      u_ahb.read(AHB_DMEM + 16'(4 * (CONFIG_WORDS + checks.slot[i])), data, error);
+      if (error || (data & checks.mask[i]) !== (checks.value[i] & checks.mask[i]))
+        fail($sformatf("%s: read %h, expected %h in bits %h", checks.what[i], data, checks.value[i], checks.mask[i]));
+    end
+  endtask
+
+  task automatic test_config_busy();
+    fw_builder b;
+    word_checks checks;
+    logic [63:0] beats [$];
+    logic [31:0] data;
+    bit error;
+
+    u_ahb.read_expect(AHB_ID, ID_VALUE);
+    clear_ucode();
+    config_busy_microcode(ucode);
+    random_images(beats, seed + 23);
+    b = new();
+    checks = new();
+    config_busy_firmware(b, checks);
+    run_checked(b, beats, 100000, CONFIG_WORDS, CONFIG_DELAY_WORD - CONFIG_WORDS);
+    check_words(checks);
+
+    // the model finds a delay of its own, so this word is not compared with it
+    u_ahb.read(AHB_DMEM + 16'(4 * CONFIG_DELAY_WORD), data, error);
+    $display("config_busy: STATUS bit 0 first reads 0 at sled delay %0d, %0d checks", data, checks.slot.size());
+    if (error || data < 1 || data > CONFIG_SLED)
+      fail($sformatf("busy did not fall within the sled (delay %0d)", data));
+
+    // the flag left set by the last run is cleared by a core reset
+    core_reset_pulse(3);
+    wait_core_ready();
+    u_ahb.read_expect(AHB_ID, ID_VALUE);
+    b = new();
+    config_reset_firmware(b);
+    model.reset();
+    foreach (b.words[i])
+      model.pmem[i] = b.words[i];
+    model_finish();
+    load_program(b.words);
+    set_run(1);
+    wait_irq(5000, "the read after the core reset");
+    check_dmem(CONFIG_WORDS, 1);
+    u_ahb.read(AHB_DMEM + 16'(4 * CONFIG_WORDS), data, error);
+    if (error || data[4] !== 1'b0)
+      fail($sformatf("STATUS bit 4 after a core reset: read %h", data));
+    clear_irq();
+  endtask
+
   initial begin
     errors = 0;
     checks_on = 0;
@@ -1788,7 +1861,8 @@
       "ring": test_ring();
       "timing": test_timing();
       "unaligned": test_unaligned();
-      "random": test_random();
+      "config_busy": test_config_busy();
+      "random": test_random_seeds();
       "core_reset": test_core_reset();
       "fabric_reset": test_fabric_reset();
       default: fail($sformatf("unknown test %s", test));
--- a/design.json
+++ b/design.json
@@ -82,11 +82,11 @@
       "+test=loops",
       "+test=ring",
       "+test=timing",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random +seeds=2",
       "+test=core_reset",
       "+test=fabric_reset",
-      "+test=unaligned"
+      "+test=unaligned",
+      "+test=config_busy"
     ]
   },
   "spec": "doc/interface.rst",

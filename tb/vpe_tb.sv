`timescale 1ns/1ps
module vpe_tb;

  import vpe_model_pkg::*;
  import vpe_rv32_pkg::*;
  import vpe_uword_pkg::*;
  import vpe_programs_pkg::*;

  localparam real FABRIC_PERIOD = 13.333;
  localparam logic [15:0] AHB_PMEM = 16'h0000;
  localparam logic [15:0] AHB_DMEM = 16'h0800;
  localparam logic [15:0] AHB_UCODE = 16'h1000;
  localparam logic [15:0] AHB_RUN_CTRL = 16'h1800;
  localparam logic [15:0] AHB_DOORBELL = 16'h1804;
  localparam logic [15:0] AHB_IRQ = 16'h1808;
  localparam logic [15:0] AHB_ID = 16'h180C;

  real core_period;
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        pix_valid;
  logic [63:0] pix_data;
  logic        pix_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        res_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int errors;
  string test;
  int seed;
  bit checks_on;
  bit run_set;
  longint core_cycle;
  longint fabric_cycle;
  vpe_system model;
  uword_t ucode [256];

  vpe dut (
      .clk_core      (clk_core),
      .clk_fabric    (clk_fabric),
      .rst_core_n    (rst_core_n),
      .rst_fabric_n  (rst_fabric_n),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp),
      .ahb_irq       (ahb_irq),
      .pix_valid     (pix_valid),
      .pix_data      (pix_data),
      .pix_ready     (pix_ready),
      .res_valid     (res_valid),
      .res_data      (res_data),
      .res_last      (res_last),
      .res_ready     (res_ready),
      .scan_en       (scan_en),
      .scan_mode     (scan_mode),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
  );

  vpe_ahb_master u_ahb (
      .clk           (clk_fabric),
      .rst_n         (rst_fabric_n),
      .ahb_hsel      (ahb_hsel),
      .ahb_haddr     (ahb_haddr),
      .ahb_htrans    (ahb_htrans),
      .ahb_hwrite    (ahb_hwrite),
      .ahb_hsize     (ahb_hsize),
      .ahb_hwdata    (ahb_hwdata),
      .ahb_hready    (ahb_hready),
      .ahb_hreadyout (ahb_hreadyout),
      .ahb_hrdata    (ahb_hrdata),
      .ahb_hresp     (ahb_hresp)
  );

  vpe_pix_dma u_dma (
      .clk       (clk_core),
      .pix_valid (pix_valid),
      .pix_data  (pix_data),
      .pix_ready (pix_ready)
  );

  vpe_res_sink u_sink (
      .clk       (clk_core),
      .active    (checks_on && rst_core_n),
      .res_valid (res_valid),
      .res_data  (res_data),
      .res_last  (res_last),
      .res_ready (res_ready)
  );

  // clocks
  initial begin
    core_period = 8.474;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fabric = 0;
    #3.1;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  initial begin
    core_cycle = 0;
    fabric_cycle = 0;
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  function void fail(string text);
    errors++;
    if (errors < 50)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  // port rules that hold in every test
  always @(posedge clk_core) begin
    if (checks_on) begin
      if (scan_out !== 8'd0)
        fail($sformatf("scan_out is %h", scan_out));
      if (!rst_core_n && (pix_ready !== 1'b0 || res_valid !== 1'b0))
        fail("pix_ready or res_valid high during core reset");
      if (!run_set && (pix_ready !== 1'b0 || res_valid !== 1'b0))
        fail("pix_ready or res_valid moved before RUN was set");
    end
  end

  always @(posedge clk_fabric) begin
    if (checks_on) begin
      if (!rst_fabric_n && (ahb_irq !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB outputs not idle during fabric reset");
      if (!run_set && ahb_irq !== 1'b0)
        fail("ahb_irq moved before RUN was set");
      if (ahb_irq !== 1'b0 && ahb_irq !== 1'b1)
        fail("ahb_irq unknown");
    end
  end

  always @(negedge rst_core_n) begin
    #0.1;
    if (checks_on && (pix_ready !== 1'b0 || res_valid !== 1'b0))
      fail("pix_ready or res_valid not low at core reset assertion");
  end

  // watchdog
  initial begin
    longint limit;
    limit = 4_000_000;
    void'($value$plusargs("watchdog_ns=%d", limit));
    #(limit * 1.0);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // resets
  task automatic core_reset_pulse(int cycles);
    rst_core_n = 0;
    u_sink.cut();
    repeat (cycles) @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1;
    run_set = 0;
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge clk_fabric);
    #0.5;
    rst_fabric_n = 0;
    repeat (cycles) @(posedge clk_fabric);
    #0.5;
    rst_fabric_n = 1;
  endtask

  // core side leaves reset two edges after the port rises; the fabric view lags three more cycles
  task automatic wait_core_ready();
    repeat (3) @(posedge clk_core);
    repeat (5) @(posedge clk_fabric);
  endtask

  task automatic power_on();
    rst_core_n = 0;
    rst_fabric_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    run_set = 0;
    repeat (4) @(posedge clk_fabric);
    checks_on = 1;
    u_ahb.enable_checks = 1;
    #0.5;
    rst_fabric_n = 1;
    #(core_period * 0.7);
    rst_core_n = 1;
    wait_core_ready();
  endtask

  // loading over the bus
  task automatic load_program(word_t words [$], bit pipelined = 0);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    foreach (words[i]) begin
      addresses.push_back(AHB_PMEM + 16'(4 * i));
      values.push_back(words[i]);
    end
    if (pipelined) begin
      u_ahb.write_pipelined(addresses, values);
    end else begin
      foreach (addresses[i])
        u_ahb.write_ok(addresses[i], values[i]);
    end
  endtask

  task automatic load_microcode(int first, int count, bit pipelined = 0);
    logic [15:0] addresses [$];
    logic [31:0] values [$];
    for (int n = first; n < first + count; n++) begin
      addresses.push_back(AHB_UCODE + 16'(8 * n));
      values.push_back(ucode[n][31:0]);
      addresses.push_back(AHB_UCODE + 16'(8 * n + 4));
      values.push_back({16'd0, ucode[n][47:32]});
    end
    if (pipelined) begin
      u_ahb.write_pipelined(addresses, values);
    end else begin
      foreach (addresses[i])
        u_ahb.write_ok(addresses[i], values[i]);
    end
  endtask

  task automatic check_microcode(int first, int count);
    for (int n = first; n < first + count; n++) begin
      u_ahb.read_expect(AHB_UCODE + 16'(8 * n), ucode[n][31:0]);
      u_ahb.read_expect(AHB_UCODE + 16'(8 * n + 4), {16'd0, ucode[n][47:32]});
    end
  endtask

  task automatic load_dmem(int first, logic [31:0] values [$], bit pipelined = 0);
    logic [15:0] addresses [$];
    foreach (values[i])
      addresses.push_back(AHB_DMEM + 16'(4 * (first + i)));
    if (pipelined) begin
      u_ahb.write_pipelined(addresses, values);
    end else begin
      foreach (addresses[i])
        u_ahb.write_ok(addresses[i], values[i]);
    end
  endtask

  task automatic set_run(bit value);
    u_ahb.write_ok(AHB_RUN_CTRL, {31'd0, value});
    if (value)
      run_set = 1;
  endtask

  // model of the same run
  function automatic void model_start(fw_builder b, logic [63:0] beats [$]);
    model = new();
    foreach (b.words[i])
      model.pmem[i] = b.words[i];
    foreach (ucode[i])
      model.cop.ucode[i] = ucode[i];
    model.pix_source = beats;
  endfunction

  function automatic void model_finish();
    model.run();
    foreach (model.errors[i])
      fail($sformatf("model: %s", model.errors[i]));
  endfunction

  task automatic wait_irq(longint cycles, string what);
    longint start;
    start = core_cycle;
    while (ahb_irq !== 1'b1 && core_cycle - start < cycles)
      @(posedge clk_core);
    if (ahb_irq !== 1'b1)
      fail($sformatf("no interrupt for %s after %0d cycles", what, cycles));
  endtask

  task automatic clear_irq();
    u_ahb.read_expect(AHB_IRQ, 1);
    u_ahb.write_ok(AHB_IRQ, 1);
    repeat (4) @(posedge clk_fabric);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after the clear");
  endtask

  // data-memory words that the model wrote, read back over the bus
  task automatic check_dmem(int first, int count);
    for (int i = first; i < first + count; i++)
      if (model.dmem_valid[i])
        u_ahb.read_expect(AHB_DMEM + 16'(4 * i), model.dmem[i]);
  endtask

  task automatic check_records_done(longint cycles);
    longint start;
    start = core_cycle;
    while (u_sink.expected.size() > 0 && core_cycle - start < cycles)
      @(posedge clk_core);
    if (u_sink.expected.size() > 0)
      fail($sformatf("%0d expected result beats did not arrive", u_sink.expected.size()));
    repeat (20) @(posedge clk_core);
    if (res_valid !== 1'b0)
      fail("res_valid high with no record expected");
  endtask

  function automatic void clear_ucode();
    foreach (ucode[i])
      ucode[i] = nop_word();
  endfunction

  function automatic longint header_time(int kind);
    foreach (u_sink.header_data[i])
      if (u_sink.header_data[i][51:48] == kind)
        return u_sink.header_cycle[i];
    return -1;
  endfunction

  // sustained workload: search, motion vector, transform, coefficients
  task automatic test_workload(bit pressure);
    workload_data d;
    fw_builder b;
    logic [63:0] beats [$];
    longint search_start;
    longint search_end;
    longint transform_start;
    longint transform_end;
    real candidate_cycles;
    real products_per_cycle;

    d = new();
    d.build(seed);
    b = new();
    workload_firmware(b);
    clear_ucode();
    search_microcode(ucode);
    transform_microcode(ucode);
    d.window_beats(beats);
    d.current_beats(beats);
    d.prediction_beats(beats);
    model_start(b, beats);
    model.add_doorbell(32'h0000_0100 + seed);
    model_finish();
    $display("model: %0d instructions, %0d microwords, %0d records", model.instructions, model.cop.issued, model.record_count);

    u_sink.expected = model.records;
    u_dma.load(beats);
    u_dma.poison = 1;
    u_dma.enable = 1;
    if (pressure) begin
      u_dma.gap_percent = 30;
      u_dma.long_gap_percent = 20;
      u_sink.ready_percent = 40;
      u_sink.stall_percent = 20;
      u_sink.stall_min = 200;
      u_sink.stall_max = 3000;
    end else begin
      u_dma.gap_percent = 5;
      u_sink.ready_percent = 90;
    end

    load_program(b.words);
    load_microcode(0, TRANSFORM_START + 88);
    set_run(1);
    u_ahb.write_ok(AHB_DOORBELL, 32'h0000_0100 + seed);
    wait_irq(pressure ? 400000 : 120000, "the end of the workload");
    check_records_done(20000);
    check_dmem('h40, 5);
    clear_irq();

    // Each mark leaves a fixed time after a load that waited behind a burst of
    // result writes, so the differences below count issue cycles exactly: the
    // search marks span the 1,089 candidates and the 31 words of the closing
    // burst, the transform marks span passes 1 and 2 (768 words of products).
    search_start = header_time(KIND_SEARCH_START);
    search_end = header_time(KIND_SEARCH_END);
    transform_start = header_time(KIND_TRANSFORM_START);
    transform_end = header_time(KIND_TRANSFORM_END);
    if (search_start < 0 || search_end < 0 || transform_start < 0 || transform_end < 0) begin
      fail("timing marks missing");
    end else if (!pressure) begin
      candidate_cycles = real'(search_end - search_start - 31) / 1089.0;
      products_per_cycle = real'(4 * model.cop.product_words) / real'(transform_end - transform_start);
      $display("FIGURE candidate_cycles %0.2f", candidate_cycles);
      $display("FIGURE products_per_cycle %0.2f", products_per_cycle);
    end
  endtask

  // boot: no port moves before RUN, bus rules while halted, then errors,
  // doorbell and interrupt while running
  task automatic test_boot();
    fw_builder b;
    logic [63:0] none [$];
    logic [31:0] data;
    bit error;

    // halted: identity, run control, memories
    repeat (50) @(posedge clk_core);
    u_ahb.read_expect(AHB_ID, 32'h0001_0004);
    u_ahb.read_expect(AHB_RUN_CTRL, 0);
    u_ahb.read_expect(AHB_IRQ, 0);
    u_ahb.read_expect(AHB_DOORBELL, 0);
    u_ahb.write_ok(AHB_PMEM + 16'h7FC, 32'hA5A5_1234);
    u_ahb.read_expect(AHB_PMEM + 16'h7FC, 32'hA5A5_1234);
    u_ahb.write_ok(AHB_DMEM + 16'h7FC, 32'h1357_9BDF);
    u_ahb.read_expect(AHB_DMEM + 16'h7FC, 32'h1357_9BDF);

    // byte and halfword writes to the memories
    begin
      logic [31:0] unused;
      bit aborted;
      u_ahb.transfer(1, AHB_DMEM + 16'h7FD, 0, 32'h0000_EE00, unused, error, aborted);
      u_ahb.read_expect(AHB_DMEM + 16'h7FC, 32'h1357_EEDF);
      u_ahb.transfer(1, AHB_DMEM + 16'h7FE, 1, 32'h4242_0000, unused, error, aborted);
      u_ahb.read_expect(AHB_DMEM + 16'h7FC, 32'h4242_EEDF);
      u_ahb.transfer(1, AHB_PMEM + 16'h7FC, 1, 32'h0000_BEEF, unused, error, aborted);
      u_ahb.read_expect(AHB_PMEM + 16'h7FC, 32'hA5A5_BEEF);
      u_ahb.transfer(1, AHB_PMEM + 16'h7FF, 0, 32'h7700_0000, unused, error, aborted);
      u_ahb.read_expect(AHB_PMEM + 16'h7FC, 32'h77A5_BEEF);
    end

    // microword halves
    u_ahb.write_ok(AHB_UCODE + 16'h7F8, 32'hCAFE_F00D);
    u_ahb.write_ok(AHB_UCODE + 16'h7FC, 32'hFFFF_8421);
    u_ahb.read_expect(AHB_UCODE + 16'h7F8, 32'hCAFE_F00D);
    u_ahb.read_expect(AHB_UCODE + 16'h7FC, 32'h0000_8421);
    u_ahb.write_ok(AHB_UCODE + 16'h7F8, 32'h0102_0304);
    u_ahb.read_expect(AHB_UCODE + 16'h7FC, 32'h0000_8421);
    u_ahb.write_ok(AHB_UCODE + 16'h7FC, 32'h0000_1111);
    u_ahb.read_expect(AHB_UCODE + 16'h7F8, 32'h0102_0304);

    // mailbox registers
    u_ahb.write_ok(AHB_DOORBELL, 32'h8765_4321);
    u_ahb.read_expect(AHB_DOORBELL, 32'h8765_4321);
    u_ahb.read_expect(AHB_RUN_CTRL, 0);

    // unmapped addresses
    u_ahb.expect_error(0, 16'h1810);
    u_ahb.expect_error(1, 16'h1814);
    u_ahb.expect_error(0, 16'h1FFC);
    u_ahb.expect_error(1, 16'h2000);
    u_ahb.expect_error(0, 16'hFFFC);
    u_ahb.expect_error(0, 16'h8800);
    u_ahb.read_expect(AHB_ID, 32'h0001_0004);

    // firmware: answer a doorbell, run a long microprogram, answer again
    b = new();
    b.bases();
    b.doorbell_wait(S0);
    b.emit(rv_addi(S0, S0, 1));
    b.emit(rv_sw(S0, A2, 'h40));
    b.raise_irq();
    b.start_cop(0);
    b.wait_status_clear(1);
    b.doorbell_wait(S1);
    b.emit(rv_lw(T0, A0, REG_DOORBELL));
    b.emit(rv_sw(T0, A2, 'h44));
    b.emit(rv_lw(T0, A0, REG_STATUS));
    b.emit(rv_sw(T0, A2, 'h48));
    b.raise_irq();
    b.finish();
    b.resolve();
    clear_ucode();
    ucode[0] = loop_word(1, 4, 4, 8, -1, -1);
    ucode[1] = loop_word(0, 4, 4, 4095, -1, -1);
    ucode[4] = op_word(op_none());
    ucode[5] = halt_word();
    model_start(b, none);
    model.add_doorbell(32'h8765_4321);
    model.add_doorbell(32'h0000_7777);
    model_finish();

    // back-to-back writes to every memory, read back
    for (int n = 0; n < 6; n++)
      ucode[16 + n] = {16'(n * 4099 + 7), 32'(n * 2654435761)};
    load_microcode(16, 6, 1);
    check_microcode(16, 6);
    begin
      logic [31:0] values [$];
      for (int n = 0; n < 6; n++)
        values.push_back(32'(n * 40503 + 99));
      load_dmem(100, values, 1);
      for (int n = 0; n < 6; n++)
        u_ahb.read_expect(AHB_DMEM + 16'(4 * (100 + n)), values[n]);
    end
    load_program(b.words, 1);
    foreach (b.words[i])
      u_ahb.read_expect(AHB_PMEM + 16'(4 * i), b.words[i]);
    load_program(b.words);
    load_microcode(0, 6);
    check_microcode(0, 6);

    // nothing may move until RUN is set
    repeat (200) @(posedge clk_core);
    set_run(1);
    u_ahb.read_expect(AHB_RUN_CTRL, 1, 1);
    u_ahb.expect_error(0, AHB_PMEM);
    u_ahb.expect_error(1, AHB_PMEM + 16'h100);
    u_ahb.read_expect(AHB_ID, 32'h0001_0004);

    // the doorbell written while halted is still pending
    wait_irq(5000, "the first doorbell");
    u_ahb.read_expect(AHB_DMEM + 16'h40, 32'h8765_4322);
    clear_irq();

    // microcode is closed while the coprocessor runs
    begin
      int polls;
      polls = 0;
      do begin
        u_ahb.read(AHB_RUN_CTRL, data, error);
        polls++;
      end while (!data[1] && polls < 100);
      if (!data[1])
        fail("coprocessor busy never seen on RUN_CTRL");
      u_ahb.expect_error(0, AHB_UCODE);
      u_ahb.expect_error(1, AHB_UCODE + 16'h7F8);
      u_ahb.read_expect(AHB_DMEM + 16'h40, 32'h8765_4322);
      polls = 0;
      do begin
        u_ahb.read(AHB_RUN_CTRL, data, error);
        polls++;
      end while (data[1] && polls < 4000);
      if (data[1])
        fail("coprocessor busy did not fall");
      u_ahb.read_expect(AHB_UCODE + 16'h7F8, 32'h0102_0304);
    end

    u_ahb.write_ok(AHB_DOORBELL, 32'h0000_7777);
    wait_irq(5000, "the second doorbell");
    check_dmem('h10, 3);
    clear_irq();
    u_ahb.read_expect(AHB_IRQ, 0);

    // stopping the core opens the program memory again
    set_run(0);
    u_ahb.read_expect(AHB_PMEM, b.words[0]);
    if (u_ahb.longest > 40)
      fail("a transfer exceeded the bound");
  endtask

  initial begin
    errors = 0;
    checks_on = 0;
    run_set = 0;
    rst_core_n = 0;
    rst_fabric_n = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", test, seed, core_period);
    power_on();
    case (test)
      "workload": test_workload(0);
      "backpressure": test_workload(1);
      "boot": test_boot();
      default: fail($sformatf("unknown test %s", test));
    endcase
    errors += u_ahb.errors + u_dma.errors + u_sink.errors;
    $display("ahb transfers %0d, longest %0d fabric cycles, pixel beats %0d, result beats %0d",
             u_ahb.transfers, u_ahb.longest, u_dma.accepted, u_sink.beats_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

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
  logic        res_first;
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
  int core_reset_edges;
  realtime core_edge_time;
  longint core_cycle;
  longint fabric_cycle;
  vpe_system model;
  uword_t ucode [256];
  fw_builder firmware;
  logic [31:0] record_table [$];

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
      .res_first     (res_first),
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
      .clk              (clk_core),
      .active           (checks_on),
      .core_reset_taken (core_reset_edges >= 2),
      .res_valid        (res_valid),
      .res_data         (res_data),
      .res_first        (res_first),
      .res_last         (res_last),
      .res_ready        (res_ready)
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

  // Port rules that hold in every test. The core domain enters reset at the
  // second rising edge with the port low, so both handshakes are low from
  // the third edge until RUN is set again.
  always @(posedge clk_core) begin
    if (checks_on) begin
      if (core_reset_edges >= 2 && (pix_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("pix_ready %b res_valid %b after the core domain entered reset", pix_ready, res_valid));
      if (!run_set && (pix_ready !== 1'b0 || res_valid !== 1'b0))
        fail("pix_ready or res_valid moved before RUN was set");
    end
    core_reset_edges <= rst_core_n ? 0 : core_reset_edges + 1;
    core_edge_time = $realtime;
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

  // Resets. The core reset port moves at a phase of the clock period and
  // never within 0.1 ns of a rising edge, where the count of edges to the
  // reset would depend on the order of events.
  task automatic drive_core_reset(bit level, real phase);
    @(posedge clk_core);
    #(core_period * phase);
    rst_core_n = level;
  endtask

  task automatic clear_of_core_edge();
    if ($realtime - core_edge_time < 0.1 || $realtime - core_edge_time > core_period - 0.1)
      #0.2;
  endtask

  function automatic real random_phase();
    return real'($urandom_range(950, 50)) / 1000.0;
  endfunction

  // the port stays low across at least three rising edges
  task automatic core_reset_pulse(int cycles, real phase = -1.0);
    if (cycles < 3)
      fail($sformatf("core reset of %0d edges is shorter than allowed", cycles));
    drive_core_reset(0, (phase < 0.0) ? random_phase() : phase);
    repeat (cycles - 1) @(posedge clk_core);
    drive_core_reset(1, random_phase());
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
    u_dma.poison = 1;
    u_dma.enable = 1;
    #0.5;
    rst_fabric_n = 1;
    #(core_period * 0.7);
    rst_core_n = 1;
    wait_core_ready();
  endtask

  // loading over the bus
  task automatic load_program(word_t words [$], bit pipelined = 1);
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

  task automatic load_microcode(int first, int count, bit pipelined = 1);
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
    workload_firmware(b, pressure);
    clear_ucode();
    search_microcode(ucode);
    transform_microcode(ucode);
    d.window_beats(beats);
    d.current_beats(beats);
    if (pressure)
      for (int i = 0; i < 16; i++)
        beats.push_back({32'hFACE_0000 + i, 32'h1234_5678 * i});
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
    load_microcode(0, TRANSFORM_START + TRANSFORM_WORDS);
    set_run(1);
    u_ahb.write_ok(AHB_DOORBELL, 32'h0000_0100 + seed);
    wait_irq(pressure ? 400000 : 120000, "the end of the workload");
    check_records_done(20000);
    check_dmem('h40, 5);
    clear_irq();
    if (pressure && u_dma.longest_wait < 20000)
      fail($sformatf("pixel beats waited at most %0d cycles behind the search", u_dma.longest_wait));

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

      // Both programs are laid out so that no word has to wait, so every
      // cycle between the marks issues one word.
      if (search_end - search_start - 31 != 32 * 1089)
        fail($sformatf("search took %0d cycles for %0d words", search_end - search_start - 31, 32 * 1089));
      if (transform_end - transform_start != model.cop.product_words)
        fail($sformatf("transform took %0d cycles for %0d words", transform_end - transform_start, model.cop.product_words));
    end
  endtask

  // Issue cycles from the first word with a bank read to the last, by the
  // bank rules: the result of a word issued in cycle t takes its bank in
  // cycle t + 9, and a word whose read claims that bank waits. Every word in
  // that span must be an OP word, as in the transform.
  function automatic longint bank_schedule(vpe_cop cop);
    int first;
    int last;
    longint issue [$];
    longint cycle;
    first = -1;
    last = -1;
    foreach (cop.claims[i])
      if (cop.claims[i] != 0) begin
        if (first < 0)
          first = i;
        last = i;
      end
    if (first < 0)
      return 0;
    cycle = -1;
    for (int i = first; i <= last; i++) begin
      bit held;
      cycle++;
      do begin
        held = 0;
        for (int j = issue.size() - 1; j >= 0 && issue[j] + 9 >= cycle; j--)
          if (issue[j] + 9 == cycle && cop.write_banks[first + j] >= 0 && cop.claims[i][cop.write_banks[first + j]])
            held = 1;
        if (held)
          cycle++;
      end while (held);
      issue.push_back(cycle);
    end
    return cycle + 1;
  endfunction

  // Forward transform with the prediction three bytes along its lines, off
  // the 8-byte alignment: every pass-1 read claims three banks, so
  // write-backs hold reads back. Pass 2 reads aligned intermediates.
  task automatic test_unaligned();
    workload_data d;
    fw_builder b;
    logic [63:0] beats [$];
    longint transform_start;
    longint transform_end;
    longint expected_cycles;
    int offset;

    offset = 3;
    d = new();
    d.build(seed);
    d.current_beats(beats);
    d.prediction_beats(beats, offset);
    b = new();
    b.bases();
    b.set_reg(REG_OUT_MB, 'h200 + seed);
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 4; l++)
        b.set_reg(REG_COEF + 16 * s + 4 * l, TRANSFORM[s][l] & 'hFFFF);
    b.pixel_load('h8000, 48);
    b.li(S1, 0);
    transform_firmware(b, offset);
    b.wait_status_clear(4);
    b.raise_irq();
    b.finish();
    b.resolve();
    clear_ucode();
    transform_microcode(ucode, 1);
    run_checked(b, beats, 40000, 0, 0);

    // the marks span passes 1 and 2, as in the workload
    transform_start = header_time(KIND_TRANSFORM_START);
    transform_end = header_time(KIND_TRANSFORM_END);
    expected_cycles = bank_schedule(model.cop);
    if (transform_start < 0 || transform_end < 0) begin
      fail("timing marks missing");
    end else begin
      $display("FIGURE unaligned_products_per_cycle %0.2f", real'(4 * model.cop.product_words) / real'(transform_end - transform_start));
      $display("unaligned transform: %0d cycles for %0d words, %0d by the bank rules",
               transform_end - transform_start, model.cop.product_words, expected_cycles);
      if (transform_end - transform_start <= model.cop.product_words)
        fail("no pass-1 read was held back by a write-back");
      if (transform_end - transform_start != expected_cycles)
        fail($sformatf("transform took %0d cycles, %0d by the bank rules", transform_end - transform_start, expected_cycles));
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

    // IDLE, BUSY and HREADY low leave the memories alone
    u_ahb.idle_and_busy(AHB_DMEM + 16'h7FC);
    u_ahb.read_expect(AHB_DMEM + 16'h7FC, 32'h4242_EEDF);

    // sizes the document leaves open: any answer, within the bound
    begin
      logic [31:0] unused;
      bit aborted;
      u_ahb.transfer(1, AHB_DMEM + 16'h7F8, 3, 32'h1111_2222, unused, error, aborted);
      u_ahb.transfer(1, AHB_RUN_CTRL, 0, 32'h0000_0000, unused, error, aborted);
      u_ahb.transfer(0, AHB_ID, 1, 32'h0, unused, error, aborted);
      u_ahb.read_expect(AHB_ID, 32'h0001_0004);
      u_ahb.read_expect(AHB_RUN_CTRL, 0);
    end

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
      logic [15:0] addresses [$];
      for (int n = 0; n < 6; n++)
        values.push_back(32'(n * 40503 + 99));
      load_dmem(100, values, 1);
      for (int n = 0; n < 6; n++)
        u_ahb.read_expect(AHB_DMEM + 16'(4 * (100 + n)), values[n]);

      // a second burst straight after the first
      for (int n = 0; n < 6; n++) begin
        addresses.push_back(AHB_DMEM + 16'(4 * (110 + n)));
        values[n] = 32'(n * 7919 + 5);
      end
      u_ahb.write_pipelined(addresses, values);
      for (int n = 0; n < 6; n++)
        u_ahb.read_expect(AHB_DMEM + 16'(4 * (110 + n)), values[n]);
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

    // In test mode the core domain leaves reset with the port, without the
    // synchronizer, and its registers answer the bus. scan_mode moves at a
    // clock edge, as the SRAM enables do.
    @(posedge clk_core);
    scan_mode = 1;
    core_reset_pulse(3);
    wait_core_ready();
    u_ahb.read_expect(AHB_ID, 32'h0001_0004);
    u_ahb.read_expect(AHB_RUN_CTRL, 0);
    @(posedge clk_core);
    scan_mode = 0;
    repeat (4) @(posedge clk_core);
    u_ahb.read_expect(AHB_DOORBELL, 0);
    if (u_ahb.longest > 40)
      fail("a transfer exceeded the bound");
  endtask


  // whole window and current block from random bytes
  function automatic void random_images(ref logic [63:0] beats [$], input int unsigned state);
    for (int a = 0; a < 512 + 64; a++) begin
      logic [63:0] beat;
      for (int k = 0; k < 8; k++) begin
        state = state * 1103515245 + 12345;
        beat[8*k +: 8] = state[23:16];
      end
      beats.push_back(beat);
    end
  endfunction

  function automatic cop_job load_job();
    cop_job j;
    j = new();
    return j;
  endfunction

  // firmware prologue: full window and current block through the dma
  function automatic void images_prologue(fw_builder b);
    b.bases();
    b.pixel_load(0, 512);
    b.pixel_load('h8000, 64);
  endfunction

  // Runs a program built by the caller against the model and checks records
  // and data memory. Without load the memories hold the program from before.
  task automatic run_checked(fw_builder b, logic [63:0] beats [$], longint cycles, int first_word, int words, bit load = 1);
    model_start(b, beats);
    model_finish();
    u_sink.expected = model.records;
    u_dma.load(beats);
    u_dma.poison = 1;
    u_dma.enable = 1;
    if (load) begin
      load_program(b.words);
      load_microcode(0, 256);
    end
    set_run(1);
    wait_irq(cycles, test);
    check_records_done(20000);
    check_dmem(first_word, words);
    clear_irq();
  endtask

  // lane selector sets for dumps: set s passes lane s
  function automatic void dump_coefficients(cop_job j);
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 4; l++)
        j.set(REG_COEF + 16 * s + 4 * l, (s == l) ? 1 : 0);
  endfunction

  // bank lines 192 to 255 as 512 halfwords into the whole result buffer
  function automatic cop_job dump_job(int address, bit coefficients = 1);
    cop_job j;
    op_t f;
    j = new();
    j.start = address;
    j.words = 256;
    j.kind = KIND_DUMP;
    if (coefficients)
      dump_coefficients(j);
    j.set(REG_AG0_PTR, 3072);
    j.set(REG_AG0_STEP, 8);
    j.set(REG_WR0 + 0, 0);
    j.set(REG_WR0 + 4, 1);
    j.set(REG_WR0 + 12, 2);
    ucode[address] = loop_word(0, address + 3, address + 6, 128, -1, -1);
    ucode[address + 1] = nop_word();
    ucode[address + 2] = ctrl_word(CTRL_DRAIN, 0);
    for (int k = 0; k < 4; k++) begin
      f = op_none();
      f.a_rd = 1;
      f.a_mode = MODE_SEGMENT;
      f.a_step = (k == 3) ? 0 : -1;
      f.alu = ALU_PASS;
      f.mul = 1;
      f.cset = k;
      f.acc_en = 1;
      f.first = COND_ALWAYS;
      f.out = COND_ALWAYS;
      ucode[address + 3 + k] = op_word(f);
    end
    ucode[address + 7] = halt_word();
    return j;
  endfunction

  task automatic test_isa();
    fw_builder b;
    logic [63:0] none [$];
    b = new();
    isa_firmware(b, seed);
    clear_ucode();
    run_checked(b, none, 60000, 0, 512);

    // Control registers from their reset values after a core reset, and the
    // register file. The program is loaded once and run after each of two
    // core resets, so the second run finds the writes of the first undone.
    // Its result words are cleared before each run.
    set_run(0);
    b = new();
    registers_firmware(b, seed);
    load_program(b.words);
    for (int n = 0; n < 2; n++) begin
      logic [15:0] addresses [$];
      logic [31:0] zeros [$];
      core_reset_pulse(3 + n);
      wait_core_ready();
      for (int i = REGISTER_WORDS; i < 512; i++) begin
        addresses.push_back(AHB_DMEM + 16'(4 * i));
        zeros.push_back(0);
      end
      u_ahb.write_pipelined(addresses, zeros);
      run_checked(b, none, 20000, REGISTER_WORDS, 512 - REGISTER_WORDS, 0);
    end
  endtask

  // one-word loops, nested loops ending on one word, exit steps, jumps,
  // drains, write-back into the banks read back, operand and lane variety
  task automatic test_loops();
    fw_builder b;
    cop_job jobs [$];
    cop_job j;
    logic [63:0] beats [$];
    op_t f;
    int a;

    clear_ucode();
    random_images(beats, seed + 99);

    // one-word loops
    a = 0;
    j = new();
    j.start = a;
    j.words = 8;
    j.kind = KIND_DUMP;
    j.set(REG_AG0_PTR, 100);
    j.set(REG_AG0_STEP, 8);
    j.set(REG_AG1_PTR, 3);
    j.set(REG_AG1_STEP, 1);
    j.set(REG_WR0 + 0, 0);
    j.set(REG_WR0 + 4, 1);
    j.set(REG_WR0 + 12, 0);
    ucode[a] = loop_word(0, a + 3, a + 3, 5, -1, -1);
    ucode[a + 1] = nop_word();
    ucode[a + 2] = ctrl_word(CTRL_NOP, 0);
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_BYTES;
    f.a_step = 0;
    f.b_rd = 1;
    f.b_mode = MODE_BYTES;
    f.b_step = 0;
    f.alu = ALU_ABSDIFF;
    f.acc_en = 1;
    f.first = COND_LOOP0;
    f.out = COND_LOOP0;
    f.sat = 1;
    ucode[a + 3] = op_word(f);
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    ucode[a + 4] = op_word(f);
    ucode[a + 5] = loop_word(1, a + 8, a + 8, 0, -1, -1);
    ucode[a + 6] = nop_word();
    ucode[a + 7] = ctrl_word(CTRL_DRAIN, 0);
    f.out = COND_LOOP1;
    ucode[a + 8] = op_word(f);
    ucode[a + 9] = loop_word(0, a + 12, a + 12, 4095, -1, -1);
    ucode[a + 10] = nop_word();
    ucode[a + 11] = nop_word();
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_SEGMENT;
    f.a_step = 0;
    f.alu = ALU_ADD;
    f.packed_mode = 1;
    f.acc_en = 1;
    f.first = COND_LOOP0;
    f.out = COND_LOOP0;
    f.shift = 8;
    f.sat = 1;
    ucode[a + 12] = op_word(f);
    ucode[a + 13] = halt_word();
    jobs.push_back(j);

    // three loops ending on one word, with exit steps
    a = 16;
    j = new();
    j.start = a;
    j.words = 64;
    j.kind = KIND_DUMP;
    j.set(REG_AG0_PTR, 40);
    j.set(REG_AG0_STEP + 0, 3);
    j.set(REG_AG0_STEP + 4, 200);
    j.set(REG_AG0_STEP + 8, 4000);
    j.set(REG_AG0_STEP + 12, 17);
    j.set(REG_AG1_PTR, 5);
    j.set(REG_AG1_STEP + 0, 1);
    j.set(REG_AG1_STEP + 4, 9);
    j.set(REG_AG1_STEP + 8, 120);
    j.set(REG_AG1_STEP + 12, 2);
    j.set(REG_WR0 + 0, 0);
    j.set(REG_WR0 + 4, 1);
    j.set(REG_WR0 + 8, 2);
    j.set(REG_WR0 + 12, 2);
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 4; l++)
        j.set(REG_COEF + 16 * s + 4 * l, ((s * 4 + l) * 2731 - 20000) & 'hFFFF);
    ucode[a] = loop_word(2, a + 4, a + 6, 2, 2, -1);
    ucode[a + 1] = loop_word(1, a + 5, a + 6, 3, 1, 1);
    ucode[a + 2] = loop_word(0, a + 5, a + 6, 2, -1, 2);
    ucode[a + 3] = nop_word();
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_SEGMENT;
    f.b_rd = 1;
    f.b_mode = MODE_SEGMENT;
    f.b_step = 3;
    f.alu = ALU_SUB;
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.wstep = 1;
    ucode[a + 4] = op_word(f);
    f.a_mode = MODE_BYTES;
    f.a_step = 0;
    f.b_step = -1;
    f.alu = ALU_ABSDIFF;
    f.packed_mode = 0;
    f.mul = 1;
    f.cset = 2;
    f.first = COND_LOOP1;
    f.out = COND_LOOP0;
    f.sat = 2;
    f.wstep = 0;
    ucode[a + 5] = op_word(f);
    f.a_mode = MODE_SEGMENT;
    f.a_step = 3;
    f.b_step = 0;
    f.alu = ALU_ADD;
    f.cset = 1;
    f.first = COND_LOOP0;
    f.out = COND_LOOP1;
    f.shift = 3;
    f.sat = 0;
    ucode[a + 6] = op_word(f);
    ucode[a + 7] = halt_word();
    jobs.push_back(j);

    // jumps, no-operation kinds, a loop with a drain in it
    a = 32;
    j = new();
    j.start = a;
    j.words = 16;
    j.kind = KIND_DUMP;
    j.set(REG_WR0 + 0, 1);
    j.set(REG_WR0 + 4, 1);
    j.set(REG_WR0 + 12, 4);
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_BYTES;
    f.a_step = 0;
    f.alu = ALU_PASS;
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.sat = 3;
    ucode[a] = op_word(f);
    ucode[a + 1] = ctrl_word(CTRL_JUMP, a + 4);
    ucode[a + 2] = op_word(f);
    ucode[a + 3] = halt_word();
    ucode[a + 4] = op_word(f);
    ucode[a + 5] = nop_word();
    ucode[a + 6] = ctrl_word(CTRL_NOP, 0);
    ucode[a + 7] = loop_word(0, a + 10, a + 11, 3, 1, -1);
    ucode[a + 8] = nop_word();
    ucode[a + 9] = nop_word();
    f.wait_sel = WAIT_DRAIN;
    ucode[a + 10] = op_word(f);
    f.wait_sel = WAIT_NONE;
    f.packed_mode = 1;
    ucode[a + 11] = op_word(f);
    ucode[a + 12] = ctrl_word(CTRL_JUMP, a + 14);
    ucode[a + 13] = op_word(f);
    ucode[a + 14] = halt_word();
    jobs.push_back(j);

    // every operand mode, lane operation, shift and saturation
    a = 96;
    j = new();
    j.start = a;
    j.words = 64;
    j.kind = KIND_DUMP;
    j.set(REG_AG0_PTR, 1234);
    for (int k = 0; k < 4; k++) begin
      j.set(REG_AG0_STEP + 4 * k, 37 * k + 1);
      j.set(REG_AG1_STEP + 4 * k, 5 * k + 1);
    end
    j.set(REG_AG1_PTR, 7);
    j.set(REG_WR0 + 0, 0);
    j.set(REG_WR0 + 4, 1);
    j.set(REG_WR0 + 12, 0);
    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 4; l++)
        j.set(REG_COEF + 16 * s + 4 * l, (s == 3) ? ((l % 2) ? 'h7FFF : 'h8000) : (((s + 1) * (l + 3) * 977) & 'hFFFF));
    for (int n = 0; n < 64; n++) begin
      f = op_none();
      f.a_rd = (n % 7) != 6;
      f.a_mode = n % 4;
      f.a_step = (n % 5) - 1;
      f.b_rd = (n % 5) != 4;
      f.b_mode = (n / 4) % 4;
      f.b_step = (n % 3) - 1;
      f.alu = (n / 2) % 4;
      f.packed_mode = (n / 8) % 2;
      f.mul = (n / 16) % 2 == 0;
      f.cset = (n / 3) % 4;
      f.acc_en = 1;
      f.first = (n % 4 == 0) ? COND_ALWAYS : COND_NEVER;
      f.out = COND_ALWAYS;
      f.shift = n % 16;
      f.sat = (n / 5) % 4;
      ucode[a + n] = op_word(f);
    end
    ucode[a + 64] = halt_word();
    jobs.push_back(j);

    // write-back into the banks in every packing, then read back after a drain
    for (int packing = 0; packing < 3; packing++) begin
      a = 48 + 16 * packing;
      j = new();
      j.start = a;
      j.words = 32;
      j.kind = KIND_DUMP;
      j.set(REG_AG0_PTR, 8 * packing + 1);
      j.set(REG_AG0_STEP + 0, 5);
      j.set(REG_AG0_STEP + 4, 3072 + 64 * packing - 8 * packing - 36);
      j.set(REG_AG0_STEP + 8, 2);
      j.set(REG_WR1 + 0, (packing == 0) ? 768 + 16 * packing : (packing == 1) ? 2 * (768 + 16 * packing) : 4 * (768 + 16 * packing));
      j.set(REG_WR1 + 4, 1);
      j.set(REG_WR1 + 8, 3);
      j.set(REG_WR1 + 12, 1 | (packing << 1));
      j.set(REG_WR0 + 0, 0);
      j.set(REG_WR0 + 4, 1);
      j.set(REG_WR0 + 12, 0);
      if (packing == 0)
        dump_coefficients(j);
      for (int n = 0; n < 8; n++) begin
        f = op_none();
        f.a_rd = 1;
        f.a_mode = MODE_SEGMENT;
        f.a_step = (n == 7) ? 1 : 0;
        f.b_rd = n % 2;
        f.b_mode = MODE_BYTES;
        f.alu = n % 4;
        f.packed_mode = n / 4;
        f.acc_en = 1;
        f.first = COND_ALWAYS;
        f.out = COND_ALWAYS;
        f.shift = n;
        f.sat = n % 4;
        f.wsel = 1;
        f.wstep = n % 2;
        ucode[a + n] = op_word(f);
      end
      for (int n = 0; n < 6; n++) begin
        f = op_none();
        f.a_rd = 1;
        f.a_mode = (n < 4) ? MODE_SEGMENT : MODE_BYTES;
        f.a_step = (n % 2) ? 2 : -1;
        f.alu = ALU_PASS;
        f.mul = 1;
        f.cset = n % 4;
        f.acc_en = 1;
        f.first = COND_ALWAYS;
        f.out = COND_ALWAYS;
        f.wait_sel = (n == 0) ? WAIT_DRAIN : WAIT_NONE;
        ucode[a + 8 + n] = op_word(f);
      end
      ucode[a + 14] = halt_word();
      jobs.push_back(j);
    end

    // Reads at byte offset 2 of a word take three banks while halfword
    // write-backs walk all four, so some reads must wait for a write. Loops
    // 0 and 2 then end without exit steps, so their last word keeps its own
    // (none).
    a = 164;
    j = new();
    j.start = a;
    j.words = 12;
    j.kind = KIND_DUMP;
    j.set(REG_AG0_PTR, 2);
    j.set(REG_AG0_STEP + 0, 4);
    j.set(REG_AG0_STEP + 4, 3);
    j.set(REG_WR1 + 0, 2 * 4 * 224);
    j.set(REG_WR1 + 12, 3);
    j.set(REG_WR0 + 0, 0);
    ucode[a] = loop_word(1, a + 4, a + 4, 64, -1, -1);
    ucode[a + 1] = loop_word(0, a + 5, a + 6, 3, -1, -1);
    ucode[a + 2] = loop_word(2, a + 8, a + 9, 2, -1, -1);
    ucode[a + 3] = nop_word();
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_SEGMENT;
    f.a_step = 0;
    f.alu = ALU_PASS;
    f.packed_mode = 1;
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.sat = 1;
    f.wsel = 1;
    ucode[a + 4] = op_word(f);
    f.wsel = 0;
    for (int n = 0; n < 6; n++) begin
      f.a_step = (n % 3 == 0) ? 1 : -1;
      ucode[a + 5 + n] = op_word(f);
    end
    ucode[a + 11] = halt_word();
    jobs.push_back(j);

    // the packing jobs left the lane selectors in place
    jobs.push_back(dump_job(200, 0));

    b = new();
    images_prologue(b);
    begin
      fw_builder body;
      body = new();
      job_firmware(body, jobs);
      foreach (body.words[i])
        b.emit(body.words[i]);
      b.resolve();
    end
    run_checked(b, beats, 400000, 0, 256);
  endtask

  // Issue timing against the microsequencer rules: a LOOP word takes one
  // cycle, a loop end none, and a jump two more than its own, in which
  // nothing issues. A word that reads no bank never waits for a write-back.
  // The body between two bursts of zero results writes every result into
  // the banks. Then the core's waits for a load or multiply just ahead.
  task automatic test_timing();
    fw_builder b;
    logic [63:0] none [$];
    op_t f;
    int expected;
    longint start_mark;
    longint end_mark;
    int first_mark;

    clear_ucode();
    for (int i = 0; i < 32; i++)
      ucode[i] = op_word(zero_result(0));
    f = zero_result(1);
    f.alu = ALU_ADD;
    ucode[32] = loop_word(0, 36, 37, 5, -1, -1);
    ucode[33] = op_word(f);
    ucode[34] = op_word(f);
    ucode[35] = ctrl_word(CTRL_JUMP, 36);
    ucode[36] = op_word(f);
    ucode[37] = op_word(f);
    ucode[38] = ctrl_word(CTRL_JUMP, 40);
    ucode[39] = halt_word();
    for (int i = 40; i < 56; i++)
      ucode[i] = op_word(f);
    for (int i = 56; i < 88; i++)
      ucode[i] = op_word(zero_result(0));
    ucode[88] = halt_word();
    expected = 1 + 2 + 3 + 2 * 5 + 3 + 16 + 32;

    b = new();
    b.bases();
    b.set_reg(REG_WR0 + 0, 0);
    b.set_reg(REG_WR0 + 4, 1);
    b.set_reg(REG_WR0 + 12, 2);
    b.set_reg(REG_WR1 + 0, 2 * 4 * 200);
    b.set_reg(REG_WR1 + 4, 1);
    b.set_reg(REG_WR1 + 12, 3);
    b.set_reg(REG_AG0_PTR, 0);
    b.start_cop(0);
    b.wait_count(2);
    b.emit(rv_lw(T0, A1, 0));
    b.marker(KIND_SEARCH_START);
    b.wait_status_clear(4);
    b.wait_count(18);
    b.emit(rv_lw(T0, A1, 0));
    b.marker(KIND_SEARCH_END);
    b.wait_status_clear(1);
    b.release_words(32);
    b.wait_status_clear(4);
    b.raise_irq();
    b.finish();
    b.resolve();
    run_checked(b, none, 20000, 0, 0);

    start_mark = header_time(KIND_SEARCH_START);
    end_mark = header_time(KIND_SEARCH_END);
    $display("timing: %0d cycles between the marks, %0d expected", end_mark - start_mark, expected);
    if (start_mark < 0 || end_mark < 0)
      fail("timing marks missing");
    else if (end_mark - start_mark != expected)
      fail($sformatf("microprogram took %0d cycles, %0d expected", end_mark - start_mark, expected));

    // core waits, with every mark taken at once
    set_run(0);
    b = new();
    core_wait_firmware(b);
    load_program(b.words);
    u_sink.ready_percent = 100;
    first_mark = u_sink.header_cycle.size();
    run_checked(b, none, 20000, 0, 0, 0);
    check_core_waits(first_mark);
  endtask

  // The two blocks of a group take equal time, except in the last group,
  // where the first block reads the loaded register and must wait.
  function automatic void check_core_waits(int first);
    longint marks [$];
    for (int i = first; i < u_sink.header_cycle.size(); i++)
      if (u_sink.header_data[i][51:48] == KIND_CORE_MARK)
        marks.push_back(u_sink.header_cycle[i]);
    if (marks.size() != 2 * WAIT_GROUPS + 1) begin
      fail($sformatf("%0d core-wait marks, %0d expected", marks.size(), 2 * WAIT_GROUPS + 1));
      return;
    end
    for (int g = 0; g < WAIT_GROUPS; g++) begin
      longint loaded;
      longint other;
      loaded = marks[2 * g + 1] - marks[2 * g];
      other = marks[2 * g + 2] - marks[2 * g + 1];
      $display("core waits, %s: %0d cycles with x%0d in the field, %0d with x%0d",
               WAIT_GROUP_NAMES[g], loaded, LOADED, other, OTHER);
      if (g < WAIT_GROUPS - 1 && loaded != other)
        fail($sformatf("core waits, %s: %0d cycles with the destination in an unused field, %0d without",
                       WAIT_GROUP_NAMES[g], loaded, other));
      if (g == WAIT_GROUPS - 1 && loaded <= other)
        fail($sformatf("core waits, %s: a read of the loaded register took %0d cycles, no more than %0d without",
                       WAIT_GROUP_NAMES[g], loaded, other));
    end
  endfunction

  // a ring of results longer than the buffer, released by the streamer
  task automatic test_ring();
    fw_builder b;
    logic [63:0] beats [$];
    op_t f;
    clear_ucode();
    random_images(beats, seed + 5);
    ucode[0] = loop_word(0, 3, 4, 400, -1, -1);
    ucode[1] = nop_word();
    ucode[2] = nop_word();
    f = op_none();
    f.a_rd = 1;
    f.a_mode = MODE_SEGMENT;
    f.a_step = 0;
    f.alu = ALU_PASS;
    f.packed_mode = 1;
    f.acc_en = 1;
    f.first = COND_ALWAYS;
    f.out = COND_ALWAYS;
    f.wait_sel = WAIT_ROOM;
    ucode[3] = op_word(f);
    f.wait_sel = WAIT_ROOM_FIRST;
    f.alu = ALU_ADD;
    ucode[4] = op_word(f);
    ucode[5] = halt_word();
    b = new();
    images_prologue(b);
    begin
      fw_builder body;
      body = new();
      ring_firmware(body, 0, 25, 32);
      for (int i = 3; i < body.words.size(); i++)
        b.emit(body.words[i]);
    end
    b.resolve();
    u_sink.ready_percent = 30;
    u_sink.stall_percent = 10;
    u_sink.stall_min = 100;
    u_sink.stall_max = 1500;
    run_checked(b, beats, 600000, 0, 4);
  endtask

  // random microprograms checked against the model, each followed by a bank dump
  task automatic test_random();
    fw_builder b;
    cop_job jobs [$];
    logic [63:0] beats [$];
    int unsigned state;

    clear_ucode();
    random_images(beats, seed * 31 + 7);
    state = seed * 2246822519 + 3266489917;
    for (int n = 0; n < 3; n++) begin
      int a;
      int tries;
      bit good;
      cop_job j;
      a = 64 * n;
      tries = 0;
      do begin
        vpe_cop trial;
        op_t f;
        int loop_at [3];
        j = new();
        j.start = a;
        j.words = 256;
        j.kind = KIND_DUMP;
        for (int k = 0; k < 4; k++) begin
          state = state * 1103515245 + 12345;
          j.set(REG_AG0_STEP + 4 * k, state[27:16]);
          state = state * 1103515245 + 12345;
          j.set(REG_AG1_STEP + 4 * k, state[22:16]);
        end
        state = state * 1103515245 + 12345;
        j.set(REG_AG0_PTR, state[27:16]);
        j.set(REG_AG1_PTR, state[22:16]);
        for (int s = 0; s < 4; s++)
          for (int l = 0; l < 4; l++) begin
            state = state * 1103515245 + 12345;
            j.set(REG_COEF + 16 * s + 4 * l, (state[17:16] == 0) ? state[31:16] : (int'(state[23:16]) - 128) & 'hFFFF);
          end
        state = state * 1103515245 + 12345;
        j.set(REG_WR0 + 0, state[25:16]);
        j.set(REG_WR0 + 4, 1);
        j.set(REG_WR0 + 8, state[29:27] + 1);
        j.set(REG_WR0 + 12, (state[31:30] % 3) << 1);
        state = state * 1103515245 + 12345;
        j.set(REG_WR1 + 0, (state[16] ? 1536 : 768) * (state[17] ? 2 : 1) + state[23:18]);
        j.set(REG_WR1 + 4, 1);
        j.set(REG_WR1 + 8, 2);
        j.set(REG_WR1 + 12, 1 | (state[17] << 1));

        for (int i = a; i < a + 64; i++)
          ucode[i] = nop_word();
        for (int k = 0; k < 3; k++) begin
          int start;
          int last;
          state = state * 1103515245 + 12345;
          start = a + 4 + state[20:16];
          last = start + state[24:21] % 12;
          state = state * 1103515245 + 12345;
          ucode[a + k] = loop_word(k, start, last, state[17:16], state[18] ? int'(state[20:19]) : -1, state[21] ? int'(state[23:22]) : -1);
        end
        ucode[a + 3] = nop_word();
        for (int i = a + 4; i < a + 60; i++) begin
          state = state * 1103515245 + 12345;
          f = op_none();
          f.a_rd = state[16];
          f.a_mode = state[18:17];
          f.a_step = int'(state[21:19]) - 4;
          f.b_rd = state[22];
          f.b_mode = state[24:23];
          f.b_step = int'(state[27:25]) - 4;
          f.alu = state[29:28];
          f.packed_mode = state[30];
          f.mul = state[31];
          state = state * 1103515245 + 12345;
          f.cset = state[17:16];
          f.acc_en = state[20:18] != 0;
          f.first = (i == a + 4) ? COND_ALWAYS : state[22:21];
          f.out = state[24:23];
          f.shift = state[28:25];
          f.sat = state[30:29];
          f.wsel = state[31];
          state = state * 1103515245 + 12345;
          f.wstep = state[16];
          f.wait_sel = (state[21:17] == 0) ? WAIT_DRAIN : WAIT_NONE;
          if (state[26:22] == 0)
            ucode[i] = ctrl_word(CTRL_DRAIN, 0);
          else if (state[26:22] == 1)
            ucode[i] = nop_word();
          else
            ucode[i] = op_word(f);
        end
        ucode[a + 60] = halt_word();

        // keep the program only if the model finds it well formed
        trial = new();
        foreach (ucode[i])
          trial.ucode[i] = ucode[i];
        for (int k = 0; k < 4096; k++) begin
          trial.win[k] = 0;
          trial.win_valid[k] = 1;
        end
        for (int k = 0; k < 512; k++)
          trial.cur_valid[k] = 1;
        foreach (j.offsets[i]) begin
          vpe_system holder;
          holder = new();
          holder.cop = trial;
          holder.reg_write(j.offsets[i], j.values[i]);
        end
        trial.start(a);
        trial.run_to_halt(20000);
        good = trial.errors.size() == 0 && trial.res_count < 240 && trial.issued < 5000;
        tries++;
      end while (!good && tries < 200);
      if (!good)
        fail("no well-formed random microprogram found");
      jobs.push_back(j);
    end
    jobs.push_back(dump_job(200));

    b = new();
    images_prologue(b);
    begin
      fw_builder body;
      body = new();
      job_firmware(body, jobs);
      foreach (body.words[i])
        b.emit(body.words[i]);
    end
    b.resolve();
    run_checked(b, beats, 600000, 0, 256);
  endtask


  // workload images, program and microcode in place, model run, not started
  task automatic workload_setup(ref logic [63:0] beats [$], input bit record_test = 0);
    workload_data d;
    fw_builder b;
    d = new();
    d.build(seed);
    b = new();
    workload_firmware(b, 0, record_test);
    firmware = b;
    clear_ucode();
    search_microcode(ucode);
    transform_microcode(ucode);
    d.window_beats(beats);
    d.current_beats(beats);
    d.prediction_beats(beats);
    model_start(b, beats);
    model.add_doorbell(32'h0000_0100 + seed);
    model_finish();
    load_program(b.words);
    load_microcode(0, TRANSFORM_START + TRANSFORM_WORDS);
    u_dma.poison = 1;
  endtask

  task automatic workload_go(logic [63:0] beats [$]);
    u_sink.expected = model.records;
    u_dma.restart(beats);
    u_dma.enable = 1;
    set_run(1);
    u_ahb.write_ok(AHB_DOORBELL, 32'h0000_0100 + seed);
  endtask

  task automatic workload_finish();
    wait_irq(400000, "the end of the workload");
    check_records_done(20000);
    check_dmem('h40, 5);
    clear_irq();
  endtask

  // a core reset in the middle of the run; the dma starts its stream again
  task automatic core_reset_now(logic [63:0] beats [$]);
    core_reset_pulse(3);
    u_dma.restart(beats);
    u_sink.expected = model.records;
    wait_core_ready();
    u_ahb.read_expect(AHB_RUN_CTRL, 0);
    u_ahb.read_expect(AHB_IRQ, 0);
  endtask

  // a transfer with a reset of one domain at a given delay after its address phase
  task automatic reset_during_transfer(bit core, int kind, int index, real delay, output bit error, output bit aborted,
                                       output logic [31:0] rdata);
    logic [15:0] address;
    logic [31:0] value;
    bit write_access;
    write_access = kind != 1;
    address = (kind == 0) ? AHB_DMEM + 16'(4 * (200 + index)) : (kind == 1) ? AHB_DMEM + 16'(4 * 300) : AHB_DOORBELL;
    value = 32'hC0DE_0000 + index;
    fork
      u_ahb.transfer(write_access, address, 2, value, rdata, error, aborted);
      begin
        @(posedge clk_fabric);
        while (!u_ahb.in_data_phase)
          @(posedge clk_fabric);
        #(delay);
        if (core) begin
          clear_of_core_edge();
          rst_core_n = 0;
          repeat (2 + index % 3) @(posedge clk_core);
          drive_core_reset(1, random_phase());
          run_set = 0;
        end else begin
          @(posedge clk_fabric);
          #0.5;
          rst_fabric_n = 0;
          repeat (1 + index % 3) @(posedge clk_fabric);
          #0.5;
          rst_fabric_n = 1;
        end
      end
    join
  endtask

  // model of the record test: one record of the given word count from the table
  function automatic void record_model(int words);
    logic [63:0] none [$];
    model_start(firmware, none);
    foreach (record_table[i]) begin
      model.dmem[RECORD_TABLE + i] = record_table[i];
      model.dmem_valid[RECORD_TABLE + i] = 1;
    end
    model.add_doorbell(32'h8000_0000 | words);
    model_finish();
  endfunction

  task automatic test_core_reset();
    logic [63:0] beats [$];
    logic [31:0] data;
    bit error;
    bit aborted;

    // Program, microcode and the record table are loaded once, here. Every
    // run below starts after a core reset from what the memories kept.
    workload_setup(beats, 1);
    record_table.delete();
    for (int i = 0; i < RECORD_TABLE_WORDS; i++)
      record_table.push_back(32'(i * 2654435761 + seed * 40503 + 1));
    load_dmem(RECORD_TABLE, record_table, 1);

    // every phase of the handshake
    u_ahb.write_ok(AHB_DMEM + 16'(4 * 300), 32'h3003_0003);
    for (int k = 0; k < 40; k++) begin
      int kind;
      longint released;
      int error_count;
      kind = k % 3;
      u_ahb.write_ok(AHB_DMEM + 16'(4 * (200 + k)), 32'h0);
      reset_during_transfer(1, kind, k, 3.3 * k, error, aborted, data);
      released = core_cycle;
      if (kind == 1 && !error && !aborted && data !== 32'h3003_0003)
        fail($sformatf("read across a core reset gave %h", data));

      // from the first cycle after the reset: ERROR for a while, then the right answer
      error_count = 0;
      do begin
        u_ahb.read(AHB_ID, data, error);
        if (error)
          error_count++;
        else if (data !== 32'h0001_0004)
          fail($sformatf("ID read after a core reset gave %h", data));
      end while (error && error_count < 20);
      if (error)
        fail("ERROR long after the core reset ended");
      if ((core_cycle - released) * core_period > 2 * core_period + 5 * FABRIC_PERIOD + 3 * 13 * FABRIC_PERIOD)
        fail($sformatf("core side answered %0d cycles after its reset", core_cycle - released));
      u_ahb.read(AHB_DMEM + 16'(4 * (200 + k)), data, error);
      if (error || (data !== 0 && !(kind == 0 && data === 32'hC0DE_0000 + k)))
        fail($sformatf("data-memory word after a write cut by a core reset is %h", data));
      u_ahb.read(AHB_DOORBELL, data, error);
      if (error || (data !== 0 && !(kind == 2 && data === 32'hC0DE_0000 + k)))
        fail($sformatf("DOORBELL after a core reset is %h", data));
      u_ahb.read_expect(AHB_RUN_CTRL, 0);
    end

    // in mid-traffic: pixel descriptor half done, search running with a
    // transfer in flight, record half sent with res_ready low
    u_dma.gap_percent = 50;
    workload_go(beats);
    while (u_dma.accepted < 100)
      @(posedge clk_core);
    core_reset_now(beats);

    u_dma.gap_percent = 0;
    workload_go(beats);
    begin
      int polls;
      polls = 0;
      do begin
        u_ahb.read(AHB_RUN_CTRL, data, error);
        polls++;
      end while (!data[1] && polls < 2000);
      if (!data[1])
        fail("search never seen busy");
    end
    reset_during_transfer(1, 1, 5, 40.0, error, aborted, data);
    u_dma.restart(beats);
    u_sink.expected = model.records;
    wait_core_ready();

    workload_go(beats);
    begin
      int base;
      base = u_sink.beats_taken;
      while (u_sink.beats_taken - base < model.records.size() - 40)
        @(posedge clk_core);
    end
    u_sink.ready_percent = 0;
    repeat (300) @(posedge clk_core);
    if (res_valid !== 1'b1)
      fail("no record waiting with res_ready low");
    core_reset_now(beats);
    u_sink.ready_percent = 80;

    workload_go(beats);
    workload_finish();

    // A record promising 21 data beats is cut by a core reset after 7 of
    // them, and the next record has 13. Counting beats against the header
    // would take the new header and its 13 beats as the rest of the old
    // record, so the coder must start again at res_first.
    core_reset_pulse(3);
    wait_core_ready();
    record_model(42);
    u_sink.expected.delete();
    u_sink.take_limit = 8;
    u_sink.ready_percent = 100;
    set_run(1);
    u_ahb.write_ok(AHB_DOORBELL, 32'h8000_0000 | 42);
    begin
      longint start;
      start = core_cycle;
      while ((u_sink.take_limit > 0 || res_valid !== 1'b1) && core_cycle - start < 5000)
        @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    if (u_sink.take_limit != 0 || res_valid !== 1'b1 || res_first !== 1'b0)
      fail("no data beat of the long record waiting after seven were taken");
    begin
      int cut_before;
      cut_before = u_sink.records_cut;
      core_reset_pulse(3 + seed % 3);
      u_sink.take_limit = -1;
      u_sink.ready_percent = 70;
      wait_core_ready();
      record_model(26);
      u_sink.expected = model.records;
      set_run(1);
      u_ahb.write_ok(AHB_DOORBELL, 32'h8000_0000 | 26);
      wait_irq(20000, "the short record");
      check_records_done(5000);
      clear_irq();
      $display("record test: %0d records discarded, the last of %0d beats with header %h",
               u_sink.records_cut - cut_before, u_sink.last_cut_beats, u_sink.last_cut_header);
      if (u_sink.records_cut != cut_before + 1 || u_sink.last_cut_beats != 8 || u_sink.last_cut_header[31:16] != 21)
        fail($sformatf("coder discarded %0d records, the last of %0d beats with header %h; one of 8 beats promising 21 expected",
                       u_sink.records_cut - cut_before, u_sink.last_cut_beats, u_sink.last_cut_header));
    end

    // the memories still hold what was loaded before the first reset
    set_run(0);
    foreach (firmware.words[i])
      u_ahb.read_expect(AHB_PMEM + 16'(4 * i), firmware.words[i]);
    check_microcode(0, TRANSFORM_START + TRANSFORM_WORDS);
    foreach (record_table[i])
      u_ahb.read_expect(AHB_DMEM + 16'(4 * (RECORD_TABLE + i)), record_table[i]);
  endtask

  task automatic test_fabric_reset();
    logic [63:0] beats [$];
    logic [31:0] data;
    bit error;
    bit aborted;

    // every phase of the handshake, then a transfer in the first cycle after
    u_ahb.write_ok(AHB_DMEM + 16'(4 * 300), 32'h3003_0003);
    for (int k = 0; k < 40; k++) begin
      int kind;
      logic [31:0] previous;
      kind = k % 3;
      u_ahb.write_ok(AHB_DMEM + 16'(4 * (200 + k)), 32'h0);
      u_ahb.read(AHB_DOORBELL, previous, error);
      reset_during_transfer(0, kind, k, 3.3 * k, error, aborted, data);
      if (!aborted && kind == 1 && !error && data !== 32'h3003_0003)
        fail($sformatf("read across a fabric reset gave %h", data));
      if (k % 2)
        u_ahb.read_expect(AHB_ID, 32'h0001_0004);
      else
        u_ahb.read_expect(AHB_DMEM + 16'(4 * 300), 32'h3003_0003);
      u_ahb.read(AHB_DMEM + 16'(4 * (200 + k)), data, error);
      if (error || (data !== 0 && !(kind == 0 && data === 32'hC0DE_0000 + k)))
        fail($sformatf("data-memory word after a write cut by a fabric reset is %h", data));
      u_ahb.read(AHB_DOORBELL, data, error);
      if (error || (data !== previous && !(kind == 2 && data === 32'hC0DE_0000 + k)))
        fail($sformatf("DOORBELL after a fabric reset is %h", data));
    end

    // the mailbox and a pending interrupt outlive a fabric reset
    u_ahb.write_ok(AHB_DOORBELL, 32'h0000_0000);
    workload_setup(beats);
    model = null;
    begin
      fw_builder b;
      logic [63:0] none [$];
      b = new();
      b.bases();
      b.emit(rv_sw(ZERO, A0, REG_DOORBELL));
      b.raise_irq();
      b.doorbell_wait(S0);
      b.emit(rv_sw(S0, A2, 'h40));
      b.raise_irq();
      b.finish();
      b.resolve();
      load_program(b.words);
      set_run(1);
      wait_irq(2000, "the first request");
      fabric_reset_pulse(3);
      repeat (4) @(posedge clk_fabric);
      if (ahb_irq !== 1'b1)
        fail("ahb_irq did not come back after the fabric reset");
      u_ahb.read_expect(AHB_IRQ, 1);
      u_ahb.write_ok(AHB_IRQ, 1);
      u_ahb.write_ok(AHB_DOORBELL, 32'h0000_5555);
      fabric_reset_pulse(2);
      u_ahb.read_expect(AHB_DOORBELL, 32'h0000_5555);
      wait_irq(2000, "the second request");
      u_ahb.read_expect(AHB_DMEM + 16'h40, 32'h0000_5555);
      clear_irq();
      set_run(0);
    end

    // the core keeps working through fabric resets, with the workload loaded before a core reset
    workload_setup(beats);
    core_reset_pulse(3);
    wait_core_ready();
    workload_go(beats);
    repeat (5) begin
      repeat ($urandom_range(9000, 3000)) @(posedge clk_core);
      fabric_reset_pulse($urandom_range(5, 1));
    end
    workload_finish();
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
      "isa": test_isa();
      "loops": test_loops();
      "ring": test_ring();
      "timing": test_timing();
      "unaligned": test_unaligned();
      "random": test_random();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      default: fail($sformatf("unknown test %s", test));
    endcase
    errors += u_ahb.errors + u_dma.errors + u_sink.errors;
    $display("ahb transfers %0d, longest %0d fabric cycles, pixel beats %0d, result beats %0d, %0d core cycles",
             u_ahb.transfers, u_ahb.longest, u_dma.accepted, u_sink.beats_taken, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule

`timescale 1ns/1ps
module vpe_model_test;

  import vpe_model_pkg::*;
  import vpe_uword_pkg::*;
  import vpe_programs_pkg::*;

  int failures;

  // plain transform of one block of prediction minus current
  function automatic int reference_coefficient(workload_data d, int block, int k, int c);
    int bx;
    int by;
    int z [4][4];
    int sum;
    bx = block % 4;
    by = block / 4;
    for (int r = 0; r < 4; r++)
      for (int cc = 0; cc < 4; cc++) begin
        z[r][cc] = 0;
        for (int j = 0; j < 4; j++)
          z[r][cc] += TRANSFORM[cc][j] * (int'(d.prediction[16 * (4 * by + r) + 4 * bx + j]) - int'(d.current[16 * (4 * by + r) + 4 * bx + j]));
      end
    sum = 0;
    for (int r = 0; r < 4; r++)
      sum += TRANSFORM[k][r] * z[r][c];
    return sum;
  endfunction

  initial begin
    vpe_system sys;
    workload_data d;
    fw_builder b;
    uword_t ucode [256];
    logic [63:0] beats [$];
    int best;
    int best_index;
    int coefficient_words;
    int record;
    int beat;
    logic [63:0] data [$];

    failures = 0;
    sys = new();
    d = new();
    b = new();
    d.build(7);
    foreach (ucode[i])
      ucode[i] = nop_word();
    search_microcode(ucode);
    transform_microcode(ucode);
    workload_firmware(b);
    foreach (ucode[i])
      sys.cop.ucode[i] = ucode[i];
    foreach (b.words[i])
      sys.pmem[i] = b.words[i];
    d.window_beats(beats);
    d.current_beats(beats);
    d.prediction_beats(beats);
    sys.pix_source = beats;
    sys.add_doorbell(32'h0000_0123);
    sys.run();
    foreach (sys.errors[i]) begin
      $display("model error: %s", sys.errors[i]);
      failures++;
    end
    $display("instructions %0d, microwords %0d, product words %0d, records %0d, firmware words %0d",
             sys.instructions, sys.cop.issued, sys.cop.product_words, sys.record_count, b.words.size());

    // search against a plain search
    best = 'h10000;
    best_index = 0;
    for (int y0 = 0; y0 < 33; y0++)
      for (int x0 = 0; x0 < 33; x0++) begin
        int sad;
        sad = 0;
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 16; x++) begin
            int diff;
            diff = int'(d.window[48 * (y0 + y) + x0 + x]) - int'(d.current[16 * y + x]);
            sad += (diff < 0) ? -diff : diff;
          end
        if (sad < best) begin
          best = sad;
          best_index = 33 * y0 + x0;
        end
      end
    $display("planted %0d,%0d; search best %0d at %0d; firmware %0d at %0d", d.mv_x, d.mv_y, best, best_index, sys.dmem['h40], sys.dmem['h42]);
    if (sys.dmem['h40] != best || sys.dmem['h42] != best_index) begin
      $display("FAIL search result");
      failures++;
    end

    // records: six marks and records in order
    foreach (sys.records[i])
      data.push_back(sys.records[i][63:0]);
    record = 0;
    beat = 0;
    while (beat < sys.records.size()) begin
      logic [63:0] header;
      int kind;
      int beats_in;
      header = sys.records[beat][63:0];
      kind = header[51:48];
      beats_in = header[31:16];
      $display("record %0d kind %0d mb %h beats %0d", record, kind, header[47:32], beats_in);
      if (kind == KIND_COEF) begin
        // halfword h of the record: group n is column n % 4 of block n / 4
        for (int n = 0; n < 96; n++) begin
          int block;
          int c;
          block = n / 4;
          c = n % 4;
          for (int k = 0; k < 4; k++) begin
            int h;
            logic [63:0] b64;
            logic [15:0] value;
            int expected;
            h = 4 * n + k;
            b64 = sys.records[beat + 1 + h / 4][63:0];
            value = b64[16 * (h % 4) +: 16];
            expected = reference_coefficient(d, block, k, c);
            if (int'(signed'(value)) != expected) begin
              if (failures < 20)
                $display("FAIL coefficient block %0d k %0d c %0d: %0d, expected %0d", block, k, c, int'(signed'(value)), expected);
              failures++;
            end
            coefficient_words++;
          end
        end
      end
      beat += 1 + beats_in;
      record++;
    end
    if (record != 6) begin
      $display("FAIL %0d records", record);
      failures++;
    end
    if (failures == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL %0d", failures);
    $finish;
  end

endmodule

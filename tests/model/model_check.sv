// ------------------------------------------------------------------
// model_check.sv  Formula and schedule checks of the model
// ------------------------------------------------------------------

module model_check;
  import ortalis_model_pkg::*;

  localparam int TAPS = ortalis_pkg::TAPS;

  ortalis_model #(TAPS) model;
  config_access_t       none;
  int                   failures = 0;
  bit [31:0]            read_data;

  task automatic expect_equal(string name, longint seen, longint expected);
    if (seen != expected) begin
      $display("MODEL FAIL %s: seen %0d expected %0d", name, seen, expected);
      failures++;
    end
  endtask

  task automatic edge_with(int coarse, int fine, bit write = 0, int address = 0, int data = 0);
    config_access_t access;
    access.write = write;
    access.address = address;
    access.data = data;
    model.step(coarse, fine, 0, write, access, read_data);
  endtask

  function automatic int nominal(int coarse, int fine);
    return 512 * coarse - 7936 + 2 * (fine - 128);
  endfunction

  initial begin
    int    expected;
    longint reference_error;
    longint start_edge;

    none = '{default: 0};
    model = new();

    // ------------------------------------------------------------ formulas
    expect_equal("nominal low", corrected_sample(full_value(0, 0, 0, 65536)), -8192);
    expect_equal("nominal high", corrected_sample(full_value(31, 255, 0, 65536)), 8190);
    expect_equal("nominal mid", corrected_sample(full_value(16, 128, 0, 65536)), 256);
    expect_equal("half up positive", corrected_sample(full_value(16, 128, 128, 65536)), 257);
    expect_equal("half up negative", corrected_sample(full_value(16, 128, -128, 65536)), 256);
    expect_equal("below half negative", corrected_sample(full_value(16, 128, -129, 65536)), 255);
    expect_equal("saturate high", corrected_sample(full_value(31, 255, 131071, 262143)), 8191);
    expect_equal("saturate low", corrected_sample(full_value(0, 0, -131072, 262143)), -8192);
    expect_equal("round 16 half", round_half_up(-32768, 16), 0);
    expect_equal("round 16 below", round_half_up(-32769, 16), -1);
    expect_equal("saturate 24", saturate(longint'(1) <<< 23, 24), (longint'(1) <<< 23) - 1);
    expect_equal("usat 18", saturate_unsigned(-5, 18), 0);

    // ------------------------------------------------------------ refusals
    expect_equal("reserved op", request_refused(2, 'h100, 0, TAPS), 1);
    expect_equal("coefficient at TAPS", request_refused(0, 'h040 + TAPS, 0, TAPS), 1);
    expect_equal("last coefficient", request_refused(0, 'h040 + TAPS - 1, 0, TAPS), 0);
    expect_equal("hole", request_refused(0, 'h07F, 0, TAPS), 1);
    expect_equal("above map", request_refused(0, 'h108, 0, TAPS), 1);
    expect_equal("status write", request_refused(1, 'h107, 0, TAPS), 1);
    expect_equal("status read", request_refused(0, 'h107, 0, TAPS), 0);
    expect_equal("period 63", request_refused(1, 'h101, 63, TAPS), 1);
    expect_equal("period 1024", request_refused(1, 'h101, 1024, TAPS), 0);
    expect_equal("period 1025", request_refused(1, 'h101, 1025, TAPS), 1);
    expect_equal("offset negative", request_refused(1, 'h003, 32'hFFFE0000, TAPS), 0);
    expect_equal("offset wide", request_refused(1, 'h003, 32'h00020000, TAPS), 1);
    expect_equal("gain wide", request_refused(1, 'h023, 32'h00040000, TAPS), 1);
    expect_equal("gain top", request_refused(1, 'h023, 32'h0003FFFF, TAPS), 0);
    expect_equal("sequence 64", request_refused(1, 'h0C3, 64, TAPS), 1);
    expect_equal("shift 16", request_refused(1, 'h104, 16, TAPS), 1);

    // ------------------------------------------------------------ reset and valid window
    repeat (4) model.step(16, 128, 1, 0, none, read_data);
    start_edge = model.current_edge;
    for (int t = 1; t <= 40; t++) begin
      edge_with(16, t);
      expected = (t >= 28) ? 1 : 0;
      expect_equal($sformatf("valid after R+%0d", t), model.out_valid, expected);
      if (model.out_valid) expect_equal($sformatf("data after R+%0d", t), model.out_data, nominal(16, t - 11));
    end

    // ------------------------------------------------------------ update sign rule
    // c_1 = -1 on an alternating input predicts it exactly; one step in
    // amplitude gives one nonzero error and one update, at p + 14.
    for (int t = 0; t < 40; t++) edge_with(t % 2 ? 14 : 17, 128);
    edge_with(17, 128, 1, 'h040, -65536);
    edge_with(14, 128, 1, 'h104, 0);
    for (int t = 0; t < 40; t++) edge_with(t % 2 ? 14 : 17, 128);
    edge_with(17, 128, 1, 'h100, 2);
    for (int t = 0; t < 41; t++) edge_with(t % 2 ? 17 : 14, 128);
    for (int k = 0; k < TAPS; k++) expect_equal($sformatf("c%0d before", k + 1), model.coefficient(k), k == 0 ? -65536 : 0);
    for (int t = 0; t < 60; t++) edge_with(t % 2 ? 14 : 17, (t % 2) ? 78 : 178);
    // y[p0] = 868 against x = 768, so e = 100, and y[p0 - k] < 0 for odd k
    for (int k = 1; k <= TAPS; k++)
      expect_equal($sformatf("c%0d after", k), model.coefficient(k - 1),
                   (k == 1 ? -65536 : 0) + ((k % 2) ? -2 : 1));

    // ------------------------------------------------------------ strobe and estimate
    model = new();
    repeat (4) model.step(16, 128, 1, 0, none, read_data);
    edge_with(16, 128, 1, 'h101, 64);
    edge_with(16, 128, 1, 'h103, 3);
    edge_with(16, 128, 1, 'h080 + 5, (256 + 3) * 16);
    edge_with(16, 128, 1, 'h0C0, 5);
    edge_with(16, 128, 1, 'h105, 6);
    edge_with(16, 128, 1, 'h100, 5);
    start_edge = model.current_edge;
    while (!model.skip) edge_with(16, 128);
    expect_equal("first strobe edge", model.current_edge - start_edge, 64);
    expect_equal("reference select", model.reference_select, 5);
    edge_with(16, 128);
    edge_with(16, 128);
    edge_with(16, 140);
    // reference conversion captured, d = 12, level 259 against y 280
    start_edge = model.current_edge;
    repeat (5) edge_with(16, 128);
    expect_equal("offset before write-back", model.offset[16], 0);
    edge_with(16, 128);
    reference_error = longint'((256 + 3) * 16) * 2048 - full_value(16, 140, 0, 65536);
    expect_equal("offset after write-back", model.offset[16], reference_error >>> 13);
    expect_equal("gain after write-back", model.gain[16], 65536 + (reference_error >>> 8));
    expect_equal("write-back count", model.writeback_count, 1);
    repeat (5) edge_with(16, 128);
    expect_equal("fill flag", model.out_fill, 1);
    expect_equal("fill data", model.out_data, model.sample_record(start_edge).prediction);
    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL (%0d)", failures);
    $finish;
  end
endmodule

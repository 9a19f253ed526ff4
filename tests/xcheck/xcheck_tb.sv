// ------------------------------------------------------------------
// xcheck_tb.sv  Four-state check of the control outputs after reset
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module xcheck_tb;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  reg         core_clk = 0;
  reg         fab_clk = 0;
  reg         core_rst_n = 0;
  reg         fab_rst_n = 0;
  reg  [4:0]  adc_coarse = 16;
  reg  [7:0]  adc_fine = 128;
  wire        adc_skip;
  wire [5:0]  adc_ref_sel;
  wire [13:0] cal_data;
  wire        cal_fill;
  wire        cal_valid;
  reg  [15:0] cfg_in_data = 0;
  reg         cfg_in_valid = 0;
  wire        cfg_in_ready;
  wire [15:0] cfg_out_data;
  wire        cfg_out_valid;
  reg         cfg_out_ready = 1;
  wire [7:0]  scan_out;

  ortalis_cal dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .adc_coarse    (adc_coarse),
    .adc_fine      (adc_fine),
    .adc_skip      (adc_skip),
    .adc_ref_sel   (adc_ref_sel),
    .cal_data      (cal_data),
    .cal_fill      (cal_fill),
    .cal_valid     (cal_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Clocks and stimulus
  // ----------------------------------------------------------------
  always #0.444 core_clk = ~core_clk;

  initial begin
    #0.7;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // Random ADC codes once the core has left reset
  always @(negedge core_clk) begin
    adc_coarse <= $random;
    adc_fine <= $random;
  end

  integer core_checks = 0;
  integer fab_checks = 0;
  integer unknowns = 0;
  reg     checking = 0;

  task write_word(input [15:0] word);
    begin
      cfg_in_data <= word;
      cfg_in_valid <= 1;
      @(posedge fab_clk);
      while (cfg_in_ready !== 1'b1) @(posedge fab_clk);
      cfg_in_valid <= 0;
    end
  endtask

  task write_register(input [8:0] address, input [31:0] data);
    begin
      write_word({2'b01, 4'd0, 1'b0, address});
      write_word(data[31:16]);
      write_word(data[15:0]);
      repeat (40) @(posedge fab_clk);
    end
  endtask

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  always @(posedge core_clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      if (^{cal_valid, cal_fill, adc_skip, adc_ref_sel} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("XCHECK unknown at %0t: cal_valid %b cal_fill %b adc_skip %b adc_ref_sel %b",
                   $time, cal_valid, cal_fill, adc_skip, adc_ref_sel);
      end
    end
  end

  always @(posedge fab_clk) begin
    if (checking) begin
      fab_checks = fab_checks + 1;
      if (^{cfg_in_ready, cfg_out_valid} === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10)
          $display("XCHECK unknown at %0t: cfg_in_ready %b cfg_out_valid %b", $time, cfg_in_ready, cfg_out_valid);
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  // +no_core_reset and +no_fabric_reset leave a reset pin high, which
  // is the input on which the check must fail.
  initial begin
    if ($test$plusargs("no_core_reset")) core_rst_n = 1;
    if ($test$plusargs("no_fabric_reset")) fab_rst_n = 1;

    // both resets at their minimum length, where four fabric cycles
    // outlast eight core cycles
    repeat (4) @(posedge fab_clk);
    #0.1;
    core_rst_n = 1;
    fab_rst_n = 1;

    // the ports open four fabric edges after release
    repeat (5) @(posedge fab_clk);
    checking = 1;

    write_register(9'h101, 64);
    write_register(9'h0C0, 5);
    write_register(9'h100, 7);
    repeat (600) @(posedge core_clk);

    // core reset alone in traffic
    core_rst_n = 0;
    repeat (4) @(posedge fab_clk);
    #0.1;
    core_rst_n = 1;
    repeat (5) @(posedge fab_clk);
    write_register(9'h100, 1);
    repeat (200) @(posedge core_clk);

    if (unknowns == 0 && core_checks > 500)
      $display("XCHECK PASS: %0d core and %0d fabric cycles without unknown control outputs",
               core_checks, fab_checks);
    else
      $display("XCHECK FAIL: %0d unknown samples", unknowns);
    $finish;
  end

endmodule

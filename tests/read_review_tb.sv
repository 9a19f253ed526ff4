// ------------------------------------------------------------------
// read_review_tb.sv  Configuration reads checked against the tables
// ------------------------------------------------------------------
`timescale 1ns / 1ps

module read_review_tb;

  localparam int TAPS      = ortalis_pkg::TAPS;
  localparam int RING      = 1024;
  localparam int RING_MASK = RING - 1;
  localparam int REQUESTS  = 16384;
  localparam int RUNS      = 4;
  localparam int SEGMENT   = 16;
  localparam int GOAL      = 50;

  // Address map, interface section 4.4
  localparam int ADDRESS_OFFSET       = 'h000;
  localparam int ADDRESS_GAIN         = 'h020;
  localparam int ADDRESS_COEFFICIENT  = 'h040;
  localparam int ADDRESS_LEVEL        = 'h080;
  localparam int ADDRESS_SEQUENCE     = 'h0C0;
  localparam int ADDRESS_ENABLES      = 'h100;
  localparam int ADDRESS_PERIOD       = 'h101;
  localparam int ADDRESS_LENGTH       = 'h102;
  localparam int ADDRESS_DELAY        = 'h103;
  localparam int ADDRESS_LMS_SHIFT    = 'h104;
  localparam int ADDRESS_OFFSET_SHIFT = 'h105;
  localparam int ADDRESS_GAIN_SHIFT   = 'h106;
  localparam int ADDRESS_STATUS       = 'h107;

  localparam int RESET_CORE   = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_BOTH   = 2;

  // Minimum length of either reset, interface section 5.3
  localparam int MINIMUM_CORE_CYCLES = 8;
  localparam int MINIMUM_FAB_CYCLES  = 4;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        core_clk = 0;
  logic        fab_clk = 0;
  logic        core_rst_n = 0;
  logic        fab_rst_n = 0;
  logic [4:0]  adc_coarse = SEGMENT;
  logic [7:0]  adc_fine = 128;
  logic        adc_skip;
  logic [5:0]  adc_ref_sel;
  logic [13:0] cal_data;
  logic        cal_fill;
  logic        cal_valid;
  logic [15:0] cfg_in_data = 0;
  logic        cfg_in_valid = 0;
  logic        cfg_in_ready;
  logic [15:0] cfg_out_data;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 0;
  logic [7:0]  scan_out;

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
  // Table contents
  // ----------------------------------------------------------------
  wire [17:0] offset_now [32];
  wire [17:0] gain_now [32];
  wire [17:0] level_now [64];
  wire [17:0] coefficient_now [TAPS + 1];

  for (genvar c = 0; c < 32; c++) begin : g_segment
    assign offset_now[c] = dut.u_correct.g_entry[c].offset_entry;
    assign gain_now[c]   = dut.u_correct.g_entry[c].gain_entry;
  end

  for (genvar r = 0; r < 64; r++) begin : g_level
    assign level_now[r] = dut.u_estimate.g_entry[r].level_entry;
  end

  assign coefficient_now[0] = '0;
  for (genvar k = 1; k <= TAPS; k++) begin : g_coefficient
    assign coefficient_now[k] = dut.accumulator[k][23:6];
  end

  // ----------------------------------------------------------------
  // Run settings and errors
  // ----------------------------------------------------------------
  string       test_name = "segment";
  int          seed = 1;
  real         core_period = 0.8888;
  real         fab_period = 2.5;
  int unsigned random_state = 1;
  int          error_count = 0;
  bit          record_only = 0;
  int          recorded_faults = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Faults of a case outside the interface's rule are counted, not failed
  function automatic void report_fault(string message);
    if (record_only) begin
      recorded_faults++;
      if (recorded_faults <= 3) $display("outside the rule at %0.3f ns: %s", $realtime, message);
    end else begin
      report_error(message);
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Every edge is placed at its absolute time, so that no rounding
  // accumulates over a long run.
  realtime core_start = 1.0;
  realtime fab_start = 1.3;
  bit      clocks_started = 0;

  function automatic realtime core_edge_time(longint edge_number);
    return core_start + (edge_number - 1) * core_period;
  endfunction

  function automatic realtime fab_edge_time(longint edge_number);
    return fab_start + (edge_number - 1) * fab_period;
  endfunction

  initial begin
    wait (clocks_started);
    for (longint k = 1; ; k++) begin
      #(core_edge_time(k) - $realtime);
      core_clk = 1;
      #(core_edge_time(k) + core_period / 2.0 - $realtime);
      core_clk = 0;
    end
  end

  initial begin
    wait (clocks_started);
    for (longint k = 1; ; k++) begin
      #(fab_edge_time(k) - $realtime);
      fab_clk = 1;
      #(fab_edge_time(k) + fab_period / 2.0 - $realtime);
      fab_clk = 0;
    end
  end

  // ----------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------
  int          request_count = 0;
  int          request_operation [REQUESTS];
  int          request_address [REQUESTS];
  logic [31:0] request_data [REQUESTS];
  logic [15:0] request_word [REQUESTS][3];
  int          request_words [REQUESTS];
  bit          request_taken [REQUESTS];
  bit          request_may_drop [REQUESTS];
  bit          request_dropped [REQUESTS];
  bit          request_targeted [REQUESTS];
  longint      request_predicted [REQUESTS];
  realtime     request_decision [REQUESTS];
  longint      request_header_core [REQUESTS];
  longint      request_header_fab [REQUESTS];
  longint      request_last_core [REQUESTS];
  longint      request_last_fab [REQUESTS];
  int          response_count [REQUESTS];
  logic [31:0] response_data [REQUESTS];
  longint      response_edge [REQUESTS];
  int          execution_count [REQUESTS];
  longint      execution_edge [REQUESTS][RUNS];
  longint      execution_reset [REQUESTS][RUNS];

  int pending [16];
  int pending_head = 0;
  int pending_tail = 0;
  int next_tag = 0;

  function automatic int push_request(int operation, int address, logic [31:0] data);
    int id = request_count;
    if (id >= REQUESTS - 1) begin
      report_error("request table full");
      return REQUESTS - 1;
    end
    request_count++;
    request_operation[id] = operation;
    request_address[id] = address;
    request_data[id] = (operation == 1) ? data : 32'd0;
    request_word[id][0] = {2'(operation), 4'(next_tag), 1'b0, 9'(address)};
    request_word[id][1] = data[31:16];
    request_word[id][2] = data[15:0];
    request_words[id] = (operation == 1) ? 3 : 1;
    request_taken[id] = 0;
    request_may_drop[id] = 0;
    request_dropped[id] = 0;
    request_targeted[id] = 0;
    request_decision[id] = -1.0;
    response_count[id] = 0;
    response_edge[id] = -1;
    execution_count[id] = 0;
    next_tag = (next_tag + 1) % 16;
    pending[pending_tail % 16] = id;
    pending_tail++;
    return id;
  endfunction

  // ----------------------------------------------------------------
  // Table history
  // ----------------------------------------------------------------
  logic [17:0] offset_ring [RING][32];
  logic [17:0] gain_ring [RING][32];
  logic [17:0] level_ring [RING][64];
  logic [17:0] coefficient_ring [RING][TAPS + 1];

  function automatic bit is_table(int address);
    return address < ADDRESS_GAIN + 32
        || (address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + TAPS)
        || (address >= ADDRESS_LEVEL && address < ADDRESS_LEVEL + 64);
  endfunction

  // Register contents after an edge, as a read returns them
  function automatic logic [31:0] table_value(int address, longint edge_number);
    int          slot = int'(edge_number & RING_MASK);
    logic [17:0] value;
    bit          signed_value = 1;
    if (address < ADDRESS_GAIN) begin
      value = offset_ring[slot][address - ADDRESS_OFFSET];
    end else if (address < ADDRESS_GAIN + 32) begin
      value = gain_ring[slot][address - ADDRESS_GAIN];
      signed_value = 0;
    end else if (address < ADDRESS_LEVEL) begin
      value = coefficient_ring[slot][address - ADDRESS_COEFFICIENT + 1];
    end else begin
      value = level_ring[slot][address - ADDRESS_LEVEL];
    end
    if (signed_value) return {{14{value[17]}}, value};
    return {14'd0, value};
  endfunction

  // ----------------------------------------------------------------
  // Core side: resets, accesses and the ADC
  // ----------------------------------------------------------------
  localparam int ACCESS_IDLE     = 0;
  localparam int ACCESS_LAUNCHED = 1;
  localparam int ACCESS_ACKED    = 2;

  longint core_edge = 0;
  logic   reset_pin_at_edge = 0;
  logic   request_at_edge = 0;
  logic   request_before = 0;

  always @(posedge core_clk) begin
    core_edge++;
    reset_pin_at_edge = core_rst_n;
    request_before = request_at_edge;
    request_at_edge = dut.request;
  end

  int     high_run = 0;
  bit     core_in_reset = 1;
  bit     logic_in_reset = 0;
  int     low_run = 0;
  longint reset_edge = -1;
  longint last_reset_start = -1;
  int     core_resets = 0;

  int     access_state = ACCESS_IDLE;
  longint launch_edge = 0;
  int     launch_id = -1;
  int     write_strobes = 0;
  longint write_strobe_edge = -1;
  logic   acknowledge_before = 0;
  longint acknowledge_fall_edge = -1;
  int     fabric_current_id = -1;
  int     accesses = 0;
  int     launches = 0;
  int     busy_requests = 0;
  int     writes_checked = 0;
  bit     after_fabric_reset = 0;
  realtime least_margin = 1.0e9;
  int     margins = 0;

  int     return_delay = 1;
  int     adc_mode = 0;
  longint strobe_edge = -1;
  longint reference_capture = -1;
  int     reference_index = 0;
  longint writeback_phase = -1;
  int     strobes = 0;
  int     reference_fine [2] = '{64, 192};

  function automatic void launch_access(longint edge_number, int id);
    access_state = ACCESS_LAUNCHED;
    launch_edge = edge_number;
    launch_id = id;
    write_strobes = 0;
    write_strobe_edge = -1;
    launches++;
  endfunction

  // An access executes at edge E, and the acknowledge rises at E + 1
  // (specification section 5).
  function automatic void access_acknowledged(longint edge_number);
    longint execution = edge_number - 1;
    int     id = launch_id;
    int     address;
    if (access_state != ACCESS_LAUNCHED || id < 0) begin
      report_fault($sformatf("acknowledge at edge %0d with no access launched", edge_number));
      access_state = ACCESS_ACKED;
      return;
    end
    access_state = ACCESS_ACKED;
    accesses++;
    address = request_address[id];
    if (execution < launch_edge + 4)
      report_fault($sformatf("request %0d sampled at edge %0d executed at edge %0d", id, launch_edge, execution));
    if (execution_count[id] < RUNS) begin
      execution_edge[id][execution_count[id]] = execution;
      execution_reset[id][execution_count[id]] = reset_edge;
      execution_count[id]++;
    end
    if (request_operation[id] == 1) begin
      if (write_strobes != 1 || write_strobe_edge != execution)
        report_fault($sformatf("write %0d executed at edge %0d had %0d write strobes, the last for edge %0d",
                     id, execution, write_strobes, write_strobe_edge));
      if (is_table(address)) begin
        writes_checked++;
        if (table_value(address, execution) !== {{14{request_data[id][17]}}, request_data[id][17:0]}
            && table_value(address, execution) !== {14'd0, request_data[id][17:0]})
          report_fault($sformatf("write of 0x%08h to 0x%03h at edge %0d left 0x%08h", request_data[id], address,
                       execution, table_value(address, execution)));
      end
    end else if (write_strobes != 0) begin
      report_fault($sformatf("read %0d executed at edge %0d had %0d write strobes", id, execution, write_strobes));
    end
  endfunction

  // Margin from the acknowledge falling to the first request after a
  // fabric reset. The request changes only at fabric edges, so it rose
  // at the last fabric edge before the core edge that first sampled it.
  function automatic void note_margin(longint edge_number);
    realtime rise = fab_edge_time($rtoi((core_edge_time(edge_number) - fab_start) / fab_period) + 1);
    after_fabric_reset = 0;
    if (acknowledge_fall_edge < 0) return;
    margins++;
    if (rise - core_edge_time(acknowledge_fall_edge) < least_margin)
      least_margin = rise - core_edge_time(acknowledge_fall_edge);
  endfunction

  always @(negedge core_clk) begin
    longint k;
    int     slot;
    logic   acknowledge;
    logic   strobe;
    int     fine;
    #0.01;
    k = core_edge;
    slot = int'(k & RING_MASK);
    acknowledge = dut.acknowledge;

    // contents after edge k
    for (int c = 0; c < 32; c++) begin
      offset_ring[slot][c] = offset_now[c];
      gain_ring[slot][c] = gain_now[c];
    end
    for (int r = 0; r < 64; r++) level_ring[slot][r] = level_now[r];
    for (int t = 0; t <= TAPS; t++) coefficient_ring[slot][t] = coefficient_now[t];

    // R is the third edge that samples core_rst_n high after a reset,
    // and the logic is reset from the fourth edge that samples it low
    // (interface section 5.1).
    if (reset_pin_at_edge !== 1'b1) begin
      high_run = 0;
      low_run++;
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_resets++;
      end
      if (low_run == 4) begin
        logic_in_reset = 1;
        last_reset_start = k;
      end
    end else begin
      low_run = 0;
      high_run++;
      if (core_in_reset && high_run == 3) begin
        core_in_reset = 0;
        logic_in_reset = 0;
        reset_edge = k;
      end
    end

    // Accesses at the read stage's ports. A request still high when the
    // core leaves reset executes again, launched as if sampled at R - 1.
    if (logic_in_reset) begin
      access_state = ACCESS_IDLE;
    end else if (k == reset_edge) begin
      access_state = ACCESS_IDLE;
      if (request_before === 1'b1) launch_access(k - 1, fabric_current_id);
      else if (request_at_edge === 1'b1) launch_access(k, fabric_current_id);
    end else if (reset_edge >= 0) begin
      if ((|dut.access_write) === 1'b1) begin
        if (access_state != ACCESS_LAUNCHED)
          report_fault($sformatf("write strobe after edge %0d with no access launched", k));
        write_strobes++;
        write_strobe_edge = k + 1;
      end
      if (acknowledge === 1'b1 && acknowledge_before !== 1'b1) access_acknowledged(k);
      if (acknowledge !== 1'b1 && acknowledge_before === 1'b1) begin
        acknowledge_fall_edge = k;
        if (access_state == ACCESS_ACKED) access_state = ACCESS_IDLE;
      end
      if (request_at_edge === 1'b1 && request_before !== 1'b1) begin
        if (access_state != ACCESS_IDLE) begin
          busy_requests++;
          report_fault($sformatf("request %0d sampled at edge %0d while the access of request %0d is busy",
                       fabric_current_id, k, launch_id));
        end else begin
          launch_access(k, fabric_current_id);
          if (after_fabric_reset && fab_rst_n === 1'b1) note_margin(k);
        end
      end
    end
    acknowledge_before = logic_in_reset ? 1'b0 : acknowledge;

    // strobes and the ADC code captured at edge k + 1
    strobe = adc_skip;
    if (strobe === 1'b1 && !logic_in_reset) begin
      strobes++;
      strobe_edge = k;
      reference_capture = k + return_delay;
      reference_index = adc_ref_sel;
      if (writeback_phase < 0) writeback_phase = k + return_delay + 6;
    end
    if (adc_mode == 0) begin
      adc_coarse = 5'(SEGMENT);
      if (k + 1 == reference_capture) begin
        fine = reference_fine[reference_index % 2];
        fine = fine + ((random_below(2) == 0) ? -random_between(1, 2) : random_between(1, 2));
      end else begin
        fine = random_below(256);
      end
      adc_fine = 8'(fine);
    end else begin
      adc_coarse = 5'(random_below(32));
      adc_fine = 8'(random_below(256));
    end
  end

  // ----------------------------------------------------------------
  // Read classification
  // ----------------------------------------------------------------
  // A write-back counts for a read at E when it changes the term at
  // edge E - 1, E or E + 1. During a read no configuration write runs,
  // so every change of the entry there is a write-back.
  int segment_reads [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int coefficient_reads = 0;
  int coefficient_changing = 0;
  int reads_checked = 0;
  int read_mismatches = 0;
  int stamps_checked = 0;
  int stamp_mismatches = 0;
  int unknown_words = 0;
  int words_checked = 0;

  function automatic void classify_read(int address, longint execution);
    int term;
    if (address == ADDRESS_OFFSET + SEGMENT || address == ADDRESS_GAIN + SEGMENT) begin
      term = (address == ADDRESS_OFFSET + SEGMENT) ? 0 : 1;
      for (int category = 0; category < 3; category++)
        if (table_value(address, execution - 2 + category) !== table_value(address, execution - 1 + category))
          segment_reads[term][category]++;
    end
    if (address >= ADDRESS_COEFFICIENT && address < ADDRESS_COEFFICIENT + TAPS) begin
      coefficient_reads++;
      if (table_value(address, execution - 2) !== table_value(address, execution - 1)
          && table_value(address, execution - 1) !== table_value(address, execution))
        coefficient_changing++;
    end
  endfunction

  // ----------------------------------------------------------------
  // Execution edge from a decision time
  // ----------------------------------------------------------------
  // E is taken as a fixed core edge count after the first core edge at
  // or after the decision time plus a delay X. Every response narrows
  // the interval of X, and one outside it starts the interval again.
  realtime delay_low = 0;
  realtime delay_high = 0;
  bit      delay_known = 0;

  function automatic longint predict_edge(realtime decision);
    realtime target = decision + (delay_low + delay_high) / 2.0;
    longint  edge_number = $rtoi((target - core_start) / core_period) + 1;
    while (core_edge_time(edge_number) < target) edge_number++;
    while (edge_number > 1 && core_edge_time(edge_number - 1) >= target) edge_number--;
    return edge_number;
  endfunction

  function automatic void learn_delay(realtime decision, longint edge_number);
    realtime low = core_edge_time(edge_number - 1) - decision;
    realtime high = core_edge_time(edge_number) - decision;
    if (delay_known && low < delay_high && high > delay_low) begin
      if (low > delay_low) delay_low = low;
      if (high < delay_high) delay_high = high;
    end else begin
      delay_low = low;
      delay_high = high;
      delay_known = 1;
    end
  endfunction

  // ----------------------------------------------------------------
  // Responses
  // ----------------------------------------------------------------
  // The stamp must be E - R of one execution of the request, and a read
  // must return the contents after E - 1.

  logic [15:0] received [4];
  int          targeted_hits = 0;

  function automatic void resolve_response(int id);
    logic [15:0] header = request_word[id][0];
    logic [31:0] data = {received[1], received[2]};
    logic [15:0] stamp = received[3];
    int          match = -1;
    longint      execution;
    string       executions = "";
    response_count[id]++;
    response_data[id] = data;
    if (response_count[id] > 1) report_fault($sformatf("request %0d got %0d responses", id, response_count[id]));
    if (received[0] !== header)
      report_fault($sformatf("response header 0x%04h to request header 0x%04h", received[0], header));
    if (request_operation[id] == 1 && data !== 32'd0)
      report_fault($sformatf("response data 0x%08h to write %0d", data, id));
    for (int n = 0; n < execution_count[id]; n++) begin
      executions = $sformatf("%s %0d", executions, execution_edge[id][n] - execution_reset[id][n]);
      if (stamp === 16'(execution_edge[id][n] - execution_reset[id][n])) match = n;
    end
    if (match < 0) begin
      stamp_mismatches++;
      for (int n = 0; id > 0 && n < execution_count[id - 1]; n++)
        if (stamp === 16'(execution_edge[id - 1][n] - execution_reset[id - 1][n]))
          executions = $sformatf("%s, but that of request %0d", executions, id - 1);
      report_fault($sformatf("stamp %0d of request %0d (0x%04h) is no execution's E - R (%0d executions:%s)",
                   stamp, id, header, execution_count[id], executions));
      return;
    end
    stamps_checked++;
    execution = execution_edge[id][match];
    response_edge[id] = execution;
    if (request_targeted[id] && execution == request_predicted[id]) targeted_hits++;
    if (request_decision[id] >= 0.0) learn_delay(request_decision[id], execution);
    if (request_operation[id] == 0 && is_table(request_address[id])) begin
      if (core_edge - execution > RING - 8) begin
        report_error($sformatf("read %0d executed at edge %0d is older than the table history", id, execution));
        return;
      end
      reads_checked++;
      if (data !== table_value(request_address[id], execution - 1)) begin
        read_mismatches++;
        report_fault($sformatf("read of 0x%03h at edge %0d returned 0x%08h, after E - 2 0x%08h, E - 1 0x%08h, E 0x%08h",
                     request_address[id], execution, data, table_value(request_address[id], execution - 2),
                     table_value(request_address[id], execution - 1), table_value(request_address[id], execution)));
      end
      classify_read(request_address[id], execution);
    end
  endfunction

  // ----------------------------------------------------------------
  // Fabric side: driver, receiver and reset windows
  // ----------------------------------------------------------------
  longint      fab_edge = 0;
  bit          driving = 0;
  int          driving_id = -1;
  int          driving_word = 0;
  bit          outstanding = 0;
  int          active_id = -1;
  int          active_words = 0;
  int          received_count = 0;
  int          requests_taken = 0;
  int          responses_taken = 0;
  int          requests_dropped = 0;

  bit          in_window = 0;
  bit          window_fabric = 0;
  longint      window_start = 0;
  longint      window_end = -1;
  longint      fabric_low_edge = -1;
  bit          fabric_pin_before = 1;
  int          window_faults = 0;
  bit          outputs_known = 0;


  bit          targeting = 0;
  int          targeted_sent = 0;

  function automatic void try_targeted_read();
    longint predicted;
    longint offset;
    int     category;
    int     term;
    int     id;
    if (writeback_phase < 0 || !delay_known || delay_high - delay_low > 0.5 * core_period) begin
      id = push_request(0, ADDRESS_OFFSET + SEGMENT, 0);
      request_decision[id] = fab_edge_time(fab_edge);
      return;
    end
    predicted = predict_edge(fab_edge_time(fab_edge));
    offset = (predicted - writeback_phase) % 64;
    if (offset > 32) offset -= 64;
    if (offset < -32) offset += 64;
    if (offset < -1 || offset > 1) return;
    category = 1 - int'(offset);
    term = (segment_reads[0][category] <= segment_reads[1][category]) ? 0 : 1;
    id = push_request(0, (term == 0) ? ADDRESS_OFFSET + SEGMENT : ADDRESS_GAIN + SEGMENT, 0);
    request_decision[id] = fab_edge_time(fab_edge);
    request_predicted[id] = predicted;
    request_targeted[id] = 1;
    targeted_sent++;
  endfunction

  always @(posedge fab_clk) begin
    bit in_transfer;
    bit out_transfer;
    bit pins_low;
    bit closed;
    fab_edge++;
    in_transfer = (cfg_in_valid === 1'b1) && (cfg_in_ready === 1'b1);
    out_transfer = (cfg_out_valid === 1'b1) && (cfg_out_ready === 1'b1);

    // the reset window of interface sections 4.3 and 5.2
    pins_low = (core_rst_n !== 1'b1) || (fab_rst_n !== 1'b1);
    if (pins_low) begin
      if (!in_window) begin
        in_window = 1;
        window_fabric = 0;
        window_start = fab_edge + 3;
      end
      window_end = -1;
      if (fab_rst_n !== 1'b1) window_fabric = 1;
    end else if (in_window && window_end < 0) begin
      window_end = fab_edge + 3;
    end
    closed = in_window && fab_edge >= window_start && (window_end < 0 || fab_edge <= window_end);
    if (in_window && window_end >= 0 && fab_edge >= window_end) in_window = 0;
    if (closed && in_transfer) begin
      window_faults++;
      report_error($sformatf("request word taken at fabric edge %0d inside a reset window", fab_edge));
    end
    if (closed && window_fabric && out_transfer) begin
      window_faults++;
      report_error($sformatf("response word taken at fabric edge %0d inside a fabric reset", fab_edge));
    end
    if (fab_rst_n !== 1'b1 && fabric_pin_before) begin
      fabric_low_edge = fab_edge;
      after_fabric_reset = 1;
    end
    fabric_pin_before = (fab_rst_n === 1'b1);

    // handshake outputs known once the first reset has ended
    if (!in_window && window_end >= 0) outputs_known = 1;
    if (outputs_known && ($isunknown(cfg_in_ready) || $isunknown(cfg_out_valid)))
      report_error($sformatf("cfg_in_ready %b, cfg_out_valid %b at fabric edge %0d", cfg_in_ready, cfg_out_valid,
                   fab_edge));

    // request words taken
    if (in_transfer && driving) begin
      if (driving_word == 0) begin
        active_id = driving_id;
        fabric_current_id = driving_id;
        outstanding = 1;
        active_words = 0;
        received_count = 0;
        requests_taken++;
        request_taken[driving_id] = 1;
        request_header_core[driving_id] = core_edge;
        request_header_fab[driving_id] = fab_edge;
      end
      active_words++;
      driving_word++;
      if (driving_word == request_words[driving_id]) driving = 0;
    end

    // response words taken
    if (out_transfer) begin
      words_checked++;
      if ($isunknown(cfg_out_data)) begin
        unknown_words++;
        report_error($sformatf("response word %0d is 0b%b", received_count, cfg_out_data));
      end
      if (!outstanding || active_words != request_words[active_id]) begin
        report_fault($sformatf("response word 0x%04h with no request held", cfg_out_data));
      end else begin
        received[received_count] = cfg_out_data;
        received_count++;
        if (received_count == 4) begin
          responses_taken++;
          request_last_core[active_id] = core_edge;
          request_last_fab[active_id] = fab_edge;
          resolve_response(active_id);
          outstanding = 0;
          received_count = 0;
        end
      end
    end

    // A fabric reset drops a partly received request and a partly sent
    // response once the words of edges b + 1 and b + 2 are taken.
    if (fabric_low_edge >= 0 && fab_edge == fabric_low_edge + 2) begin
      if (outstanding) begin
        request_may_drop[active_id] = 1;
        request_dropped[active_id] = 1;
        requests_dropped++;
        outstanding = 0;
        received_count = 0;
      end
      if (driving) begin
        request_may_drop[driving_id] = 1;
        request_dropped[driving_id] = 1;
        if (request_taken[driving_id]) requests_dropped++;
        driving = 0;
      end
    end

    // a targeted read goes out two edges from now, at the next ready
    if (targeting && !driving && !outstanding && pending_head == pending_tail && cfg_in_ready === 1'b1 && !in_transfer)
      try_targeted_read();

    // next request word
    if (!driving && !outstanding && pending_head != pending_tail) begin
      driving_id = pending[pending_head % 16];
      pending_head++;
      driving = 1;
      driving_word = 0;
    end
    if (driving) begin
      cfg_in_valid <= 1;
      cfg_in_data <= request_word[driving_id][driving_word];
    end else begin
      cfg_in_valid <= 0;
    end
  end

  // ----------------------------------------------------------------
  // Scenario tasks
  // ----------------------------------------------------------------
  task automatic wait_core(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_response(input int id);
    int waited = 0;
    while (response_count[id] == 0 && !request_dropped[id] && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= 4000) report_fault($sformatf("no response to request %0d", id));
  endtask

  task automatic wait_header(input int id);
    int waited = 0;
    while (!request_taken[id] && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (!request_taken[id]) report_error($sformatf("header of request %0d not taken", id));
  endtask

  task automatic write(input int address, input logic [31:0] data);
    int id = push_request(1, address, data);
    wait_response(id);
  endtask

  task automatic read(input int address, output logic [31:0] data);
    int id = push_request(0, address, 0);
    wait_response(id);
    data = response_data[id];
  endtask

  task automatic drain();
    int waited = 0;
    while ((pending_head != pending_tail || driving || outstanding) && waited < 8000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= 8000) report_error("requests still pending at the end");
  endtask

  // Keeps an asynchronous pin change 30 ps away from both clocks' edges
  task automatic settle();
    realtime since_core;
    realtime since_fab;
    for (int i = 0; i < 4000; i++) begin
      since_core = $realtime - core_edge_time(core_edge);
      since_fab = $realtime - fab_edge_time(fab_edge);
      if (since_core > 0.03 && core_period - since_core > 0.03
          && since_fab > 0.03 && fab_period - since_fab > 0.03) return;
      #0.011;
    end
  endtask

  // Pins low until each clock has sampled them on its count of edges
  task automatic pulse_reset(input int kind, input int core_cycles, input int fab_cycles);
    longint core_first;
    longint fab_first;
    settle();
    if (kind != RESET_FABRIC) core_rst_n = 0;
    if (kind != RESET_CORE) fab_rst_n = 0;
    core_first = core_edge + 1;
    fab_first = fab_edge + 1;
    while (core_edge < core_first + core_cycles - 1 || fab_edge < fab_first + fab_cycles - 1) begin
      @(posedge core_clk or posedge fab_clk);
      #0.001;
    end
    #0.05;
    settle();
    core_rst_n = 1;
    fab_rst_n = 1;
  endtask

  task automatic wait_reset_end();
    int waited = 0;
    while ((core_in_reset || in_window) && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
  endtask

  // ----------------------------------------------------------------
  // segment: reads of segment 16 against its write-backs
  // ----------------------------------------------------------------
  // Segment 16 is converted with offset 3 LSB and gain 2.1. The two
  // reference levels sit at fine codes 64 and 192, and each reference
  // conversion is off by 1 or 2 codes, so every write-back moves both
  // terms while the estimate stays near the truth.
  task automatic test_segment();
    string  category_name [3] = '{"E - 1", "E", "E + 1"};
    string  term_name [2] = '{"offset", "gain"};
    longint finish;
    int     shortest;

    return_delay = 3;
    write(ADDRESS_LEVEL + 0, 32'd1994);
    write(ADDRESS_LEVEL + 1, 32'd6294);
    write(ADDRESS_SEQUENCE + 0, 0);
    write(ADDRESS_SEQUENCE + 1, 1);
    write(ADDRESS_LENGTH, 2);
    write(ADDRESS_PERIOD, 64);
    write(ADDRESS_DELAY, return_delay);
    write(ADDRESS_OFFSET_SHIFT, 0);
    write(ADDRESS_GAIN_SHIFT, 8);
    write(ADDRESS_ENABLES, 5);

    targeting = 1;
    finish = core_edge + 200000;
    do begin
      wait_core(256);
      shortest = GOAL + 10;
      for (int term = 0; term < 2; term++)
        for (int category = 0; category < 3; category++)
          if (segment_reads[term][category] < shortest) shortest = segment_reads[term][category];
    end while (shortest < GOAL + 10 && core_edge < finish);
    targeting = 0;
    drain();

    $display("segment %0d: strobes %0d, targeted reads %0d, on the predicted edge %0d, offset %0d, gain %0d",
             SEGMENT, strobes, targeted_sent, targeted_hits, $signed(offset_now[SEGMENT]), gain_now[SEGMENT]);
    $display("reads with a changing write-back    at E - 1   at E   at E + 1");
    $display("  offset 0x%03h                       %6d %6d %8d", 12'(ADDRESS_OFFSET + SEGMENT),
             segment_reads[0][0], segment_reads[0][1], segment_reads[0][2]);
    $display("  gain   0x%03h                       %6d %6d %8d", 12'(ADDRESS_GAIN + SEGMENT),
             segment_reads[1][0], segment_reads[1][1], segment_reads[1][2]);
    for (int term = 0; term < 2; term++)
      for (int category = 0; category < 3; category++)
        if (segment_reads[term][category] < GOAL)
          report_error($sformatf("only %0d reads of the %s with a write-back at %s", segment_reads[term][category],
                       term_name[term], category_name[category]));
  endtask

  // ----------------------------------------------------------------
  // coefficient: coefficient reads and writes during adaptation
  // ----------------------------------------------------------------
  // Random codes over all segments with s = 0 move every coefficient at
  // almost every edge, while sign-data LMS keeps them near zero.
  task automatic test_coefficient();
    int id;
    int writes = 0;
    adc_mode = 1;
    write(ADDRESS_LMS_SHIFT, 0);
    write(ADDRESS_ENABLES, 2);
    wait_core(200);
    for (int i = 0; i < 3000 && error_count == 0; i++) begin
      while (pending_tail - pending_head > 2) @(posedge fab_clk);
      id = push_request(0, ADDRESS_COEFFICIENT + random_below(TAPS), 0);
      if (i % 8 == 7) begin
        id = push_request(1, ADDRESS_COEFFICIENT + random_below(TAPS), 32'(random_between(-131072, 131071)));
        writes++;
      end
    end
    drain();
    $display("coefficients: reads %0d, changing at E - 1 and at E %0d, writes %0d", coefficient_reads,
             coefficient_changing, writes);
    if (coefficient_changing < coefficient_reads / 2)
      report_error($sformatf("only %0d of %0d coefficient reads met a change at E - 1 and at E", coefficient_changing,
                   coefficient_reads));
  endtask

  // ----------------------------------------------------------------
  // Reset sweeps
  // ----------------------------------------------------------------
  // A reset of the given kind starts in each core cycle (or fabric
  // cycle) of a read or a write of level 5, from its header to past its
  // last response word. A read of level 6 waits for the first ready
  // cycle after the reset, so a response of the old access shows there.
  int swept [3][2];
  int executed_before [3][2];
  int executed_after [3][2];
  int dropped [3][2];

  function automatic int transfer_span(int id, bit in_fabric_cycles);
    if (in_fabric_cycles) return int'(request_last_fab[id] - request_header_fab[id]);
    return int'(request_last_core[id] - request_header_core[id]);
  endfunction

  task automatic reset_sweep(input int kind, input int operation, input int steps, input int step_stride,
                             input bit in_fabric_cycles, input int core_cycles, input int fab_cycles);
    int          id;
    int          follow;
    longint      start;
    logic [31:0] seen;
    for (int j = 0; j < steps && error_count == 0; j += step_stride) begin
      write(ADDRESS_LEVEL + 5, 32'(random_between(1, 131071)));
      write(ADDRESS_LEVEL + 6, 32'(random_between(-131072, -1)));
      id = push_request(operation, ADDRESS_LEVEL + 5, 32'(random_between(-131072, 131071)));
      wait_header(id);
      if (in_fabric_cycles) begin
        while (fab_edge < request_header_fab[id] + j) @(posedge fab_clk);
        #((0.3 + 0.4 * (j % 2)) * fab_period);
      end else begin
        while (core_edge < request_header_core[id] + j) @(posedge core_clk);
        #((0.3 + 0.4 * (j % 2)) * core_period);
      end
      pulse_reset(kind, core_cycles, fab_cycles);
      follow = push_request(0, ADDRESS_LEVEL + 6, 0);
      wait_response(id);
      wait_response(follow);
      wait_reset_end();
      start = last_reset_start;
      read(ADDRESS_LEVEL + 5, seen);
      wait_core(16);
      swept[kind][operation]++;
      if (response_count[id] == 0) begin
        dropped[kind][operation]++;
        if (!request_may_drop[id])
          report_fault($sformatf("request %0d with a reset %0d cycles after its header got no response", id, j));
      end else if (response_edge[id] >= 0 && kind != RESET_FABRIC && response_edge[id] < start) begin
        executed_before[kind][operation]++;
      end else begin
        executed_after[kind][operation]++;
      end
      if (response_count[follow] != 1)
        report_fault($sformatf("read %0d in the first ready cycle after a reset got %0d responses", follow,
                     response_count[follow]));
    end
  endtask

  task automatic test_resets();
    string kind_name [3] = '{"core", "fabric", "both"};
    string operation_name [2] = '{"read", "write"};
    int    span [2];
    int    id;
    for (int operation = 0; operation < 2; operation++) begin
      id = push_request(operation, ADDRESS_LEVEL + 5, 32'h00012345);
      wait_response(id);
      span[operation] = transfer_span(id, 0);
    end
    $display("header to last response word: read %0d, write %0d core cycles", span[0], span[1]);
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 2; operation++)
        reset_sweep(kind, operation, span[operation] + 4, 1, 0, MINIMUM_CORE_CYCLES, MINIMUM_FAB_CYCLES);
    for (int kind = 0; kind < 3; kind++)
      for (int operation = 0; operation < 2; operation++)
        $display("%-6s reset in %0d cycles of a %-5s: answered %0d (executed before a core reset %0d), dropped %0d",
                 kind_name[kind], swept[kind][operation], operation_name[operation],
                 executed_before[kind][operation] + executed_after[kind][operation], executed_before[kind][operation],
                 dropped[kind][operation]);
    $display("least margin from the acknowledge falling to the next request after a fabric reset: %0.2f ns over %0d",
             least_margin, margins);
    for (int operation = 0; operation < 2; operation++)
      if (executed_before[RESET_CORE][operation] == 0 || executed_after[RESET_CORE][operation] == 0)
        report_error($sformatf("the core reset sweep of a %s did not reach both sides of the reset",
                     operation_name[operation]));
  endtask

  // ----------------------------------------------------------------
  // ratio: fabric resets with a core clock slower than the fabric
  // ----------------------------------------------------------------
  // The sweep runs at the minimum lengths, then again at four core
  // cycles, below the rule, and only counts faults.
  task automatic test_ratio();
    real ratio = core_period / fab_period;
    int  span [2];
    int  id;
    int  faults_before;
    for (int operation = 0; operation < 2; operation++) begin
      id = push_request(operation, ADDRESS_LEVEL + 5, 32'h00012345);
      wait_response(id);
      span[operation] = transfer_span(id, 1);
    end
    $display("ratio %0.2f: fabric reset of %0d core cycles; header to last response word: read %0d, write %0d fabric cycles",
             ratio, MINIMUM_CORE_CYCLES, span[0], span[1]);
    for (int operation = 0; operation < 2; operation++)
      reset_sweep(RESET_FABRIC, operation, span[operation] + 4, 1, 1, MINIMUM_CORE_CYCLES, MINIMUM_FAB_CYCLES);
    $display("fabric reset of %0d core cycles over %0d fabric cycles of a read, %0d of a write: %0d dropped, least margin %0.2f ns",
             MINIMUM_CORE_CYCLES, swept[RESET_FABRIC][0], swept[RESET_FABRIC][1],
             dropped[RESET_FABRIC][0] + dropped[RESET_FABRIC][1], least_margin);
    if (error_count == 0) begin
      record_only = 1;
      faults_before = recorded_faults;
      for (int operation = 0; operation < 2; operation++)
        reset_sweep(RESET_FABRIC, operation, span[operation] + 4, 1, 1, 4, MINIMUM_FAB_CYCLES);
      record_only = 0;
      $display("fabric reset of 4 core cycles (outside the rule): %0d faults", recorded_faults - faults_before);
    end
  endtask

  // ----------------------------------------------------------------
  // unknown: every response word known after reset
  // ----------------------------------------------------------------
  // Started from unknown flop contents. The first access reads a table
  // entry, then every register class is read, and core and fabric resets
  // fall in every fifth core cycle of a transfer.
  task automatic test_unknown();
    int          span [2];
    int          id;
    logic [31:0] seen;
    int          addresses [14] = '{ADDRESS_OFFSET + 3, ADDRESS_GAIN + 9, ADDRESS_COEFFICIENT + TAPS - 1,
                                    ADDRESS_LEVEL + 40, ADDRESS_SEQUENCE + 17, ADDRESS_ENABLES, ADDRESS_PERIOD,
                                    ADDRESS_LENGTH, ADDRESS_DELAY, ADDRESS_LMS_SHIFT, ADDRESS_OFFSET_SHIFT,
                                    ADDRESS_GAIN_SHIFT, ADDRESS_STATUS, ADDRESS_LEVEL + 5};
    foreach (addresses[i]) read(addresses[i], seen);
    write(ADDRESS_COEFFICIENT, 32'h0001_2345);
    write(ADDRESS_ENABLES, 2);
    adc_mode = 1;
    foreach (addresses[i]) read(addresses[i], seen);
    for (int operation = 0; operation < 2; operation++) begin
      id = push_request(operation, ADDRESS_LEVEL + 5, 32'h00012345);
      wait_response(id);
      span[operation] = transfer_span(id, 0);
    end
    for (int kind = 0; kind < 2; kind++)
      for (int operation = 0; operation < 2; operation++)
        reset_sweep(kind, operation, span[operation] + 4, 5, 0, MINIMUM_CORE_CYCLES, MINIMUM_FAB_CYCLES);
    $display("unknown: %0d sweeps of core and fabric resets", swept[0][0] + swept[0][1] + swept[1][0] + swept[1][1]);
  endtask

  // ----------------------------------------------------------------
  // Run selection and watchdog
  // ----------------------------------------------------------------
  task automatic finish_run();
    int never = 0;
    int lost = 0;
    drain();
    wait_core(32);
    for (int id = 0; id < request_count; id++) begin
      if (!request_taken[id]) begin
        if (!request_dropped[id]) never++;
      end else if (response_count[id] == 0 && !request_may_drop[id]) begin
        lost++;
      end
    end
    if (never != 0) report_error($sformatf("%0d requests never taken", never));
    if (lost != 0) report_error($sformatf("%0d requests without a response", lost));
    if (accesses == 0 || stamps_checked == 0) report_error("no access checked");
    $display("summary %s period %0.4f/%0.2f ns: requests %0d responses %0d dropped %0d, accesses %0d, requests while busy %0d, stamps E - R %0d of %0d, reads checked %0d mismatches %0d, writes checked %0d, words %0d unknown %0d, core resets %0d, faults outside the rule %0d, errors %0d",
             test_name, core_period, fab_period, requests_taken, responses_taken, requests_dropped, accesses,
             busy_requests, stamps_checked, stamps_checked + stamp_mismatches, reads_checked, read_mismatches,
             writes_checked, words_checked, unknown_words, core_resets, recorded_faults, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    fab_period = (core_period > 2.0) ? 20.0 : 2.5;
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    $display("test %s seed %0d core period %0.4f ns fabric period %0.2f ns", test_name, seed, core_period, fab_period);

    // both resets at their minimum length from power-up
    core_start = 1.0;
    fab_start = 1.0 + 0.3 + 0.001 * random_below(1900);
    clocks_started = 1;
    wait (fab_edge == 2);
    pulse_reset(RESET_BOTH, MINIMUM_CORE_CYCLES, MINIMUM_FAB_CYCLES);
    @(posedge fab_clk);
    cfg_out_ready <= 1;
    wait_reset_end();

    // Icarus takes the first item of a case on a string
    if (test_name == "segment") test_segment();
    else if (test_name == "coefficient") test_coefficient();
    else if (test_name == "resets") test_resets();
    else if (test_name == "ratio") test_ratio();
    else if (test_name == "unknown") test_unknown();
    else report_error({"unknown test ", test_name});
    finish_run();
  end

  initial begin
    wait (clocks_started);
    #(400000.0 * core_period);
    report_error("watchdog: run exceeded 400,000 core cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

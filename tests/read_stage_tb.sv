// ------------------------------------------------------------------
// read_stage_tb.sv  Segment reads against write-backs, reset sweep
// ------------------------------------------------------------------

module read_stage_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ortalis_model_pkg::*;
  import adc_stimulus_pkg::*;

  localparam int TAPS      = ortalis_pkg::TAPS;
  localparam int RING      = 65536;
  localparam int RING_MASK = RING - 1;
  localparam int SEGMENT   = 16;
  localparam int GOAL      = 50;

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
  // Run settings
  // ----------------------------------------------------------------
  string        test_name = "read_stage";
  int           seed = 1;
  real          core_period = 0.8888;
  real          fab_period = 2.5;
  random_source rng;
  int           error_count = 0;

  task automatic report_error(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // Every edge is placed at its absolute time, so that the time of a
  // future edge is known exactly and no rounding accumulates.
  realtime core_start = 0;
  realtime fab_start = 0;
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
  // Per-edge records of the core domain
  // ----------------------------------------------------------------
  typedef struct packed {
    bit        skip;
    bit [5:0]  ref_sel;
    bit        valid;
    bit        fill;
    bit [13:0] data;
  } outputs_t;

  outputs_t dut_out [RING];
  bit [4:0] raw_coarse [RING];
  bit [7:0] raw_fine [RING];
  bit       reset_at [RING];

  longint   core_edge = 0;
  longint   fab_edge = 0;
  bit [2:0] core_sync = 0;
  bit       core_in_reset = 0;
  longint   reset_starts [$];
  longint   reset_ends [$];
  longint   first_check_edge = -1;
  longint   last_strobe_edge = -1;
  longint   compared_edges = 0;

  // ----------------------------------------------------------------
  // Model and read classification
  // ----------------------------------------------------------------
  localparam int CATEGORY_BEFORE = 0;
  localparam int CATEGORY_AT     = 1;
  localparam int CATEGORY_AFTER  = 2;

  typedef struct {
    config_access_t access;
    bit [31:0]      read_seen;
    int             id;
  } resolved_t;

  typedef struct {
    int     address;
    longint edge_number;
  } segment_read_t;

  ortalis_model #(TAPS) model;
  resolved_t            resolved [longint];
  segment_read_t        segment_reads [$];
  longint               offset_after [256];
  longint               gain_after [256];
  int                   count_after [256];
  int                   category_reads [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int                   reads_checked = 0;
  int                   read_mismatches = 0;

  function automatic bit outputs_match(outputs_t seen);
    return seen.skip == model.skip
        && seen.ref_sel == 6'(model.reference_select)
        && seen.valid == model.out_valid
        && seen.fill == model.out_fill
        && seen.data == 14'(model.out_data);
  endfunction

  function automatic longint term_after(int address, longint edge_number);
    return (address == ADDRESS_OFFSET + SEGMENT) ? offset_after[edge_number & 255] : gain_after[edge_number & 255];
  endfunction

  // A write-back counts for a read when it lands at E - 1, E or E + 1
  // and changes the term that the read returns.
  function automatic void classify_read(segment_read_t read);
    int     term = (read.address == ADDRESS_OFFSET + SEGMENT) ? 0 : 1;
    longint write_edge;
    for (int category = 0; category < 3; category++) begin
      write_edge = read.edge_number - 1 + category;
      if (count_after[write_edge & 255] != count_after[(write_edge - 1) & 255]
          && term_after(read.address, write_edge) != term_after(read.address, write_edge - 1))
        category_reads[term][category]++;
    end
  endfunction

  task automatic step_model_once();
    longint         edge_number = model.current_edge + 1;
    int             slot = int'(edge_number & RING_MASK);
    config_access_t access = '{default: 0};
    bit             present = resolved.exists(edge_number);
    bit [31:0]      read_data;
    outputs_t       seen;

    if (present) access = resolved[edge_number].access;
    model.step(raw_coarse[slot], raw_fine[slot], reset_at[slot], present, access, read_data);

    // read data, the contents after edge E - 1
    if (present && !access.write) begin
      reads_checked++;
      if (resolved[edge_number].read_seen != read_data) begin
        read_mismatches++;
        report_error($sformatf("read of 0x%03h executed at edge %0d: seen 0x%08h, expected 0x%08h",
                     access.address, edge_number, resolved[edge_number].read_seen, read_data));
      end
      if (access.address == ADDRESS_OFFSET + SEGMENT || access.address == ADDRESS_GAIN + SEGMENT)
        segment_reads.push_back('{address: access.address, edge_number: edge_number});
    end
    if (present) resolved.delete(edge_number);

    // segment terms after this edge, for the classification
    offset_after[edge_number & 255] = model.offset[SEGMENT];
    gain_after[edge_number & 255] = model.gain[SEGMENT];
    count_after[edge_number & 255] = model.writeback_count;
    while (segment_reads.size() != 0 && segment_reads[0].edge_number + 1 <= edge_number)
      classify_read(segment_reads.pop_front());

    // pins after this edge
    if (edge_number >= first_check_edge) begin
      seen = dut_out[slot];
      compared_edges++;
      if (!outputs_match(seen))
        report_error($sformatf("edge %0d: seen skip %0d sel %0d valid %0d fill %0d data %0d, expected skip %0d sel %0d valid %0d fill %0d data %0d",
                     edge_number, seen.skip, seen.ref_sel, seen.valid, seen.fill, $signed(seen.data),
                     model.skip, model.reference_select, model.out_valid, model.out_fill, model.out_data));
    end
  endtask

  // ----------------------------------------------------------------
  // Requests and responses
  // ----------------------------------------------------------------
  typedef struct {
    int        id;
    int        operation;
    int        address;
    bit [31:0] data;
    bit [15:0] word [3];
    int        word_count;
    bit        targeted;
    longint    predicted_edge;
  } request_t;

  request_t  send_queue [$];
  bit        driving = 0;
  request_t  driving_request;
  int        driving_word = 0;
  int        next_id = 1;
  int        next_tag = 0;

  bit        request_active = 0;
  request_t  active;
  int        active_words = 0;
  longint    accept_edge = 0;
  realtime   last_word_time = 0;
  bit [15:0] response_word [4];
  int        response_count = 0;

  int        responses [int];
  bit [31:0] result_data [int];
  longint    result_edge [int];
  longint    result_span [int];
  longint    result_accept [int];
  int        requests_sent = 0;
  int        responses_taken = 0;

  function automatic request_t make_request(int operation, int address, bit [31:0] data);
    request_t request = '{default: 0};
    request.id = next_id;
    next_id++;
    request.operation = operation;
    request.address = address;
    request.data = (operation == 1) ? data : 0;
    request.word[0] = {2'(operation), 4'(next_tag), 1'b0, 9'(address)};
    request.word[1] = data[31:16];
    request.word[2] = data[15:0];
    request.word_count = (operation == 1) ? 3 : 1;
    next_tag = (next_tag + 1) & 15;
    return request;
  endfunction

  function automatic int push_request(int operation, int address, bit [31:0] data);
    request_t request = make_request(operation, address, data);
    send_queue.push_back(request);
    return request.id;
  endfunction

  // ----------------------------------------------------------------
  // Execution edge from a transfer time
  // ----------------------------------------------------------------
  // E is the first core edge at or after the last request word's
  // transfer plus a fixed delay X. Every response narrows the interval
  // of X, and an observation outside it starts the interval again.
  realtime delay_low = 0;
  realtime delay_high = 0;
  bit      delay_known = 0;

  function automatic longint predict_edge(realtime transfer_time);
    realtime target = transfer_time + (delay_low + delay_high) / 2.0;
    longint  edge_number = longint'($floor((target - core_start) / core_period)) + 1;
    while (core_edge_time(edge_number) < target) edge_number++;
    while (edge_number > 1 && core_edge_time(edge_number - 1) >= target) edge_number--;
    return edge_number;
  endfunction

  function automatic void learn_delay(realtime transfer_time, longint edge_number);
    realtime low = core_edge_time(edge_number - 1) - transfer_time;
    realtime high = core_edge_time(edge_number) - transfer_time;
    if (delay_known && low < delay_high && high > delay_low) begin
      if (low > delay_low) delay_low = low;
      if (high < delay_high) delay_high = high;
    end else begin
      delay_low = low;
      delay_high = high;
      delay_known = 1;
    end
  endfunction

  // Execution edge from the stamp: E = R + stamp for the reset that the
  // core had last left at E
  task automatic resolve_response();
    bit [15:0] header = active.word[0];
    bit [31:0] read_seen = {response_word[1], response_word[2]};
    int        stamp = response_word[3];
    longint    candidates [$];
    longint    edge_number;
    longint    next_start;

    responses_taken++;
    if (!responses.exists(active.id)) responses[active.id] = 0;
    responses[active.id]++;
    result_data[active.id] = read_seen;
    result_edge[active.id] = -1;
    result_span[active.id] = core_edge - accept_edge;
    if (response_word[0] != header)
      report_error($sformatf("response header 0x%04h to request 0x%04h", response_word[0], header));
    if (active.operation == 1 && read_seen != 0)
      report_error($sformatf("response data 0x%08h to write 0x%04h", read_seen, header));

    foreach (reset_ends[i]) begin
      edge_number = reset_ends[i] + stamp;
      while (edge_number + RING <= core_edge) edge_number += RING;
      next_start = (i + 1 < reset_starts.size()) ? reset_starts[i + 1] : core_edge + 1;
      if (edge_number > reset_ends[i] && edge_number < next_start
          && edge_number > accept_edge && edge_number <= core_edge)
        candidates.push_back(edge_number);
    end
    if (candidates.size() != 1) begin
      report_error($sformatf("stamp %0d of request 0x%04h gives %0d execution edges", stamp, header,
                   candidates.size()));
      return;
    end
    edge_number = candidates[0];
    if (resolved.exists(edge_number) || edge_number <= model.current_edge) begin
      report_error($sformatf("execution edge %0d of request 0x%04h is taken or already modelled", edge_number, header));
      return;
    end
    resolved[edge_number] = '{access: '{write: active.operation == 1, address: active.address, data: active.data},
                              read_seen: read_seen, id: active.id};
    result_edge[active.id] = edge_number;
    if (reset_starts.size() == reset_ends.size() && reset_ends[$] < accept_edge)
      learn_delay(last_word_time, edge_number);
    if (active.targeted) response_targeted(active, edge_number);
  endtask

  // ----------------------------------------------------------------
  // Core edge monitor
  // ----------------------------------------------------------------
  always @(posedge core_clk) begin
    longint edge_number;
    longint limit;
    int     slot;
    core_edge++;
    edge_number = core_edge;
    slot = int'(edge_number & RING_MASK);

    dut_out[(edge_number - 1) & RING_MASK] = {adc_skip, adc_ref_sel, cal_valid, cal_fill, cal_data};
    raw_coarse[slot] = adc_coarse;
    raw_fine[slot] = adc_fine;

    // reset as the core logic sees it, at the third synchronizer stage
    reset_at[slot] = !core_sync[2];
    if (reset_at[slot] && !core_in_reset) begin
      core_in_reset = 1;
      reset_starts.push_back(edge_number);
    end
    if (!reset_at[slot] && core_in_reset) begin
      core_in_reset = 0;
      reset_ends.push_back(edge_number - 1);
      if (first_check_edge < 0) first_check_edge = edge_number - 1;
    end
    core_sync = {core_sync[1:0], core_rst_n};

    // strobe of the previous cycle
    if (first_check_edge >= 0 && edge_number - 1 >= first_check_edge && adc_skip)
      last_strobe_edge = edge_number - 1;

    // model up to the last recorded edge, but not past a request that
    // may still execute
    if (model != null && first_check_edge >= 0) begin
      limit = edge_number - 1;
      if (request_active && accept_edge - 1 < limit) limit = accept_edge - 1;
      while (model.current_edge < limit) step_model_once();
    end
  end

  // ----------------------------------------------------------------
  // ADC: coarse code 16, random fine codes
  // ----------------------------------------------------------------
  // With a return delay of 1 the sample after a strobe is the reference
  // conversion. Its fine code keeps one sign for 32 strobes at a time,
  // because with random signs the gain shrinks at sg = 15 on average at
  // every write-back, to a seventh of nominal after 1,000 strobes.
  bit reference_codes = 0;
  int references = 0;

  always @(negedge core_clk) begin
    int fine;
    int magnitude;
    fine = rng.below(256);
    if (reference_codes && adc_skip) begin
      magnitude = rng.between(1, 127);
      fine = ((references / 32) % 2 == 0) ? 128 + magnitude : 128 - magnitude;
      references++;
    end
    adc_coarse = 5'(SEGMENT);
    adc_fine = 8'(fine);
  end

  // ----------------------------------------------------------------
  // Read targeting
  // ----------------------------------------------------------------
  // A read is started at a fabric edge whose predicted execution edge
  // lies within one edge of a write-back, in the category that has the
  // fewest reads so far, and the other term is read right after it.
  bit     targeting = 0;
  longint writeback_phase = -1;
  int     targeted_sent = 0;
  int     targeted_hits = 0;

  function automatic bit category_wanted(int category, output int address);
    int term = (category_reads[0][category] <= category_reads[1][category]) ? 0 : 1;
    address = (term == 0) ? ADDRESS_OFFSET + SEGMENT : ADDRESS_GAIN + SEGMENT;
    return category_reads[term][category] < GOAL + 10;
  endfunction

  function automatic void try_targeted_read();
    realtime transfer_time = fab_edge_time(fab_edge + 2);
    longint  predicted;
    longint  write_edge;
    int      category;
    int      address;
    request_t request;
    if (writeback_phase < 0 || delay_high - delay_low > 0.5 * core_period) begin
      void'(push_request(0, ADDRESS_OFFSET + SEGMENT, 0));
      return;
    end
    predicted = predict_edge(transfer_time);
    write_edge = writeback_phase + 64 * ((predicted - writeback_phase + 32) / 64);
    if (predicted - write_edge < -1 || predicted - write_edge > 1) return;
    category = int'(write_edge - predicted) + 1;
    if (!category_wanted(category, address)) return;
    request = make_request(0, address, 0);
    request.targeted = 1;
    request.predicted_edge = predicted;
    send_queue.push_back(request);
    targeted_sent++;
  endfunction

  function automatic void response_targeted(request_t request, longint edge_number);
    if (edge_number == request.predicted_edge) targeted_hits++;
    void'(push_request(0, (request.address == ADDRESS_OFFSET + SEGMENT) ? ADDRESS_GAIN + SEGMENT
                                                                        : ADDRESS_OFFSET + SEGMENT, 0));
  endfunction

  // ----------------------------------------------------------------
  // Fabric edge: request driver and response receiver
  // ----------------------------------------------------------------
  always @(posedge fab_clk) begin
    bit in_transfer;
    bit out_transfer;
    fab_edge++;
    in_transfer = cfg_in_valid && cfg_in_ready;
    out_transfer = cfg_out_valid && cfg_out_ready;

    // request words taken
    if (in_transfer && driving) begin
      if (driving_word == 0) begin
        active = driving_request;
        request_active = 1;
        active_words = 0;
        accept_edge = core_edge;
        response_count = 0;
        requests_sent++;
        result_accept[active.id] = core_edge;
      end
      active_words++;
      if (active_words == active.word_count) last_word_time = $realtime;
      driving_word++;
      if (driving_word == driving_request.word_count) driving = 0;
    end

    // response words taken
    if (out_transfer) begin
      if (!request_active || active_words != active.word_count) begin
        report_error($sformatf("response word 0x%04h with no request held", cfg_out_data));
      end else begin
        response_word[response_count] = cfg_out_data;
        response_count++;
        if (response_count == 4) begin
          resolve_response();
          request_active = 0;
        end
      end
    end

    // a targeted read goes out two edges from now, on the next ready
    if (targeting && !driving && !request_active && send_queue.size() == 0 && cfg_in_ready && !in_transfer)
      try_targeted_read();

    // next request word
    if (!driving && !request_active && send_queue.size() != 0) begin
      driving_request = send_queue.pop_front();
      driving = 1;
      driving_word = 0;
    end
    if (driving) begin
      cfg_in_valid <= 1;
      cfg_in_data <= driving_request.word[driving_word];
    end else begin
      cfg_in_valid <= 0;
    end
  end

  // ----------------------------------------------------------------
  // Scenario tasks
  // ----------------------------------------------------------------
  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_result(int id);
    int waited = 0;
    while (!responses.exists(id) && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (!responses.exists(id)) report_error($sformatf("no response to request %0d", id));
  endtask

  task automatic wait_header(int id);
    int waited = 0;
    while (!result_accept.exists(id) && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (!result_accept.exists(id)) begin
      report_error($sformatf("header of request %0d not taken", id));
      result_accept[id] = core_edge;
    end
  endtask

  task automatic write(int address, bit [31:0] data);
    int id = push_request(1, address, data);
    wait_result(id);
  endtask

  task automatic read(int address, output bit [31:0] data);
    int id = push_request(0, address, 0);
    wait_result(id);
    data = result_data.exists(id) ? result_data[id] : 0;
  endtask

  task automatic drain();
    int waited = 0;
    while ((send_queue.size() != 0 || driving || request_active) && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= 2000) report_error("requests still pending at the end");
  endtask

  // Keeps an asynchronous pin change 30 ps away from both clocks' edges
  task automatic settle();
    realtime since_core;
    realtime since_fab;
    for (int i = 0; i < 200; i++) begin
      since_core = $realtime - core_edge_time(core_edge);
      since_fab = $realtime - fab_edge_time(fab_edge);
      if (since_core > 0.03 && core_period - since_core > 0.03
          && since_fab > 0.03 && fab_period - since_fab > 0.03) return;
      #0.011;
    end
  endtask

  // Pins low for the minimum length of either reset, eight core edges
  // and four fabric edges
  task automatic pulse_reset(bit core, bit fabric);
    longint core_first;
    longint fab_first;
    settle();
    if (core) core_rst_n = 0;
    if (fabric) fab_rst_n = 0;
    core_first = core_edge + 1;
    fab_first = fab_edge + 1;
    while (core_edge < core_first + 7 || fab_edge < fab_first + 3) begin
      @(posedge core_clk or posedge fab_clk);
      #0.001;
    end
    #0.1;
    settle();
    core_rst_n = 1;
    fab_rst_n = 1;
  endtask

  task automatic wait_ready_after_reset();
    int waited = 0;
    wait_core(4);
    while (core_in_reset && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    wait_core(24);
  endtask

  // ----------------------------------------------------------------
  // read_stage: segment reads against estimator write-backs
  // ----------------------------------------------------------------
  task automatic test_read_stage();
    string  term_name [2] = '{"offset", "gain"};
    string  category_name [3] = '{"E - 1", "E", "E + 1"};
    longint finish;
    int     shortest;

    write(ADDRESS_LEVEL + 0, 32'h00001000);
    write(ADDRESS_SEQUENCE + 0, 0);
    write(ADDRESS_LENGTH, 1);
    write(ADDRESS_PERIOD, 64);
    write(ADDRESS_DELAY, 1);
    write(ADDRESS_OFFSET_SHIFT, 0);
    write(ADDRESS_GAIN_SHIFT, 15);
    reference_codes = 1;
    write(ADDRESS_ENABLES, 5);

    // write-backs land at t + D + 6 after a strobe launched at edge t
    while (last_strobe_edge < 0) @(posedge core_clk);
    writeback_phase = last_strobe_edge + 1 + 6;

    targeting = 1;
    finish = core_edge + 150000;
    do begin
      wait_core(256);
      shortest = GOAL;
      for (int term = 0; term < 2; term++)
        for (int category = 0; category < 3; category++)
          if (category_reads[term][category] < shortest) shortest = category_reads[term][category];
    end while (shortest < GOAL && core_edge < finish);
    targeting = 0;
    drain();
    wait_core(16);

    $display("segment %0d strobes %0d, targeted reads %0d, on the predicted edge %0d",
             SEGMENT, references, targeted_sent, targeted_hits);
    $display("reads with a changing write-back    at E - 1   at E   at E + 1");
    $display("  offset 0x%03h                       %6d %6d %8d", ADDRESS_OFFSET + SEGMENT,
             category_reads[0][CATEGORY_BEFORE], category_reads[0][CATEGORY_AT], category_reads[0][CATEGORY_AFTER]);
    $display("  gain   0x%03h                       %6d %6d %8d", ADDRESS_GAIN + SEGMENT,
             category_reads[1][CATEGORY_BEFORE], category_reads[1][CATEGORY_AT], category_reads[1][CATEGORY_AFTER]);
    for (int term = 0; term < 2; term++)
      for (int category = 0; category < 3; category++)
        if (category_reads[term][category] < GOAL)
          report_error($sformatf("only %0d reads of the %s with a write-back at %s", category_reads[term][category],
                       term_name[term], category_name[category]));
  endtask

  // ----------------------------------------------------------------
  // reset_sweep: a core reset in each core cycle of a transfer
  // ----------------------------------------------------------------
  // Level 5 feeds no output while calibration is off, so a write that
  // executed before the reset and again after it needs no model of its
  // first execution. The read after each reset checks the outcome.
  task automatic test_reset_sweep();
    string     kind [2] = '{"read", "write"};
    int        id;
    int        span [2];
    int        sweep = 48;
    int        swept [2] = '{0, 0};
    int        earlier [2] = '{0, 0};
    int        later [2] = '{0, 0};
    bit [31:0] seen;

    // transfer lengths without a reset, header to last response word
    for (int operation = 0; operation < 2; operation++) begin
      id = push_request(operation, ADDRESS_LEVEL + 5, 32'h00012345);
      wait_result(id);
      span[operation] = int'(result_span[id]);
      if (span[operation] + 4 > sweep) sweep = span[operation] + 4;
    end
    $display("header to last response word: read %0d, write %0d core cycles; sweep over %0d",
             span[0], span[1], sweep);

    for (int j = 0; j < sweep && error_count == 0; j++) begin
      for (int operation = 0; operation < 2 && error_count == 0; operation++) begin
        write(ADDRESS_LEVEL + 5, 32'(rng.between(1, 131071)));
        id = push_request(operation, ADDRESS_LEVEL + 5, 32'(rng.between(-131072, -1)));
        wait_header(id);
        while (core_edge < result_accept[id] + j) @(posedge core_clk);
        #(0.3 * core_period);
        pulse_reset(1, 0);
        wait_result(id);
        wait_ready_after_reset();
        read(ADDRESS_LEVEL + 5, seen);
        wait_core(64);
        swept[operation]++;
        if (!responses.exists(id) || responses[id] != 1)
          report_error($sformatf("%s with a core reset %0d cycles after its header got %0d responses", kind[operation],
                       j, responses.exists(id) ? responses[id] : 0));
        else if (result_edge[id] >= 0 && result_edge[id] < reset_starts[$]) earlier[operation]++;
        else later[operation]++;
      end
    end
    for (int operation = 0; operation < 2; operation++) begin
      $display("reset sweep: %0d %ss, %0d executed before the reset, %0d after it", swept[operation],
               kind[operation], earlier[operation], later[operation]);
      if (earlier[operation] == 0 || later[operation] == 0)
        report_error($sformatf("the %s sweep did not reach both sides of the reset", kind[operation]));
    end
  endtask

  // ----------------------------------------------------------------
  // Run selection and watchdog
  // ----------------------------------------------------------------
  task automatic finish_run();
    int waited = 0;
    targeting = 0;
    drain();
    wait_core(16);
    while (model.current_edge < core_edge - 2 && waited < 10000) begin
      @(posedge core_clk);
      waited++;
    end
    if (compared_edges < 500) report_error($sformatf("only %0d edges compared", compared_edges));
    if (resolved.size() != 0) report_error($sformatf("%0d executed requests never modelled", resolved.size()));
    if (responses_taken != requests_sent)
      report_error($sformatf("%0d responses to %0d requests", responses_taken, requests_sent));
    $display("edges %0d compared %0d requests %0d responses %0d reads checked %0d mismatches %0d errors %0d",
             core_edge, compared_edges, requests_sent, responses_taken, reads_checked, read_mismatches, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    // fabric clock of the same kit as the core period, 400 MHz or 50 MHz
    fab_period = (core_period > 2.0) ? 20.0 : 2.5;
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    rng = new(seed);
    $display("test %s seed %0d core period %0.4f ns fabric period %0.2f ns", test_name, seed, core_period, fab_period);
    model = new();

    // both resets at their minimum length from power-up
    core_start = 1.0;
    fab_start = 1.0 + 0.3 + 0.001 * rng.below(1900);
    clocks_started = 1;
    wait (fab_edge == 2);
    pulse_reset(1, 1);
    wait_ready_after_reset();
    @(posedge fab_clk);
    cfg_out_ready <= 1;

    case (test_name)
      "read_stage":  test_read_stage();
      "reset_sweep": test_reset_sweep();
      default:       report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    wait (clocks_started);
    #(200000.0 * core_period);
    report_error("watchdog: run exceeded 200,000 core cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

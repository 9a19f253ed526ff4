// ------------------------------------------------------------------
// ortalis_tb.sv  Self-checking top-level testbench of ortalis_cal
// ------------------------------------------------------------------

module ortalis_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ortalis_model_pkg::*;
  import adc_stimulus_pkg::*;

  localparam int TAPS = ortalis_pkg::TAPS;
  localparam int RING = 65536;
  localparam int RING_MASK = RING - 1;

  // ----------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------
  logic        core_clk = 0;
  logic        fab_clk = 0;
  logic        core_rst_n = 0;
  logic        fab_rst_n = 0;
  logic [4:0]  adc_coarse = 16;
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
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Run settings
  // ----------------------------------------------------------------
  string        test_name = "workload";
  int           seed = 1;
  real          core_period = 0.8888;
  real          fab_period = 2.5;
  real          fab_phase = 1.0;
  random_source rng;
  int           error_count = 0;

  task automatic report_error(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  realtime core_rise_last = 0;
  realtime core_rise_prev = 0;
  realtime fab_rise_last = 0;
  realtime fab_rise_prev = 0;
  bit      clocks_started = 0;

  initial begin
    wait (clocks_started);
    #1;
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period - core_period / 2.0);
    end
  end

  initial begin
    wait (clocks_started);
    #(1.0 + fab_phase);
    forever begin
      fab_clk = 1;
      #(fab_period / 2.0);
      fab_clk = 0;
      #(fab_period / 2.0);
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

  outputs_t  dut_out [RING];
  bit [4:0]  raw_coarse [RING];
  bit [7:0]  raw_fine [RING];
  bit        reset_at [RING];
  bit        adc_reference_at [RING];

  longint    core_edge = 0;
  longint    fab_edge = 0;
  bit [2:0]  core_sync = 0;
  bit        core_in_reset = 0;
  longint    reset_starts [$];
  longint    reset_ends [$];
  longint    first_check_edge = -1;

  // strobes seen at the west pins
  longint    last_strobe_edge = 0;
  longint    strobe_edges [$];
  int        strobe_selects [$];

  // measurement window at the east pins
  bit        measure_on = 0;
  longint    measure_cycles = 0;
  longint    measure_valid = 0;

  // ----------------------------------------------------------------
  // Model, run behind the design
  // ----------------------------------------------------------------
  ortalis_model #(TAPS) model;

  typedef struct {
    config_access_t access;
    bit [31:0]      read_seen;
    int             id;
  } resolved_t;

  typedef struct {
    longint         first;
    longint         last;
    config_access_t access;
  } window_t;

  resolved_t      resolved [longint];
  config_access_t uncertain_at [longint];
  window_t        double_windows [$];
  longint         compared_edges = 0;
  int             windows_resolved = 0;
  int             uncertain_writes = 0;

  function automatic bit outputs_match(ortalis_model #(TAPS) reference, outputs_t seen);
    return seen.skip == reference.skip
        && seen.ref_sel == 6'(reference.reference_select)
        && seen.valid == reference.out_valid
        && seen.fill == reference.out_fill
        && seen.data == 14'(reference.out_data);
  endfunction

  task automatic compare_edge(longint edge_number);
    outputs_t seen = dut_out[edge_number & RING_MASK];
    longint   sample_edge = edge_number - 11;
    if (edge_number < first_check_edge) return;
    compared_edges++;
    if (!outputs_match(model, seen))
      report_error($sformatf("edge %0d: seen skip %0d sel %0d valid %0d fill %0d data %0d, expected skip %0d sel %0d valid %0d fill %0d data %0d",
                   edge_number, seen.skip, seen.ref_sel, seen.valid, seen.fill, $signed(seen.data),
                   model.skip, model.reference_select, model.out_valid, model.out_fill, model.out_data));

    // a reference conversion leaves only as a fill or invalid
    if (sample_edge > 0 && adc_reference_at[sample_edge & RING_MASK] && seen.valid && !seen.fill)
      report_error($sformatf("reference conversion captured at edge %0d left as a valid sample", sample_edge));
  endtask

  task automatic step_model_once();
    longint         edge_number = model.current_edge + 1;
    config_access_t access = '{default: 0};
    bit             present = 0;
    bit [31:0]      read_data;
    int             slot = int'(edge_number & RING_MASK);

    if (resolved.exists(edge_number)) begin
      access = resolved[edge_number].access;
      present = 1;
    end
    model.step(raw_coarse[slot], raw_fine[slot], reset_at[slot], present, access, read_data);
    if (present && !access.write
        && !model.read_matches(access.address, resolved[edge_number].read_seen, read_data))
      report_error($sformatf("read of 0x%03h executed at edge %0d: seen 0x%08h, expected 0x%08h",
                   access.address, edge_number, resolved[edge_number].read_seen, read_data));
    if (present) resolved.delete(edge_number);
    if (uncertain_at.exists(edge_number)) begin
      model.write_uncertain(uncertain_at[edge_number].address, uncertain_at[edge_number].data);
      uncertain_writes++;
      uncertain_at.delete(edge_number);
    end
    compare_edge(edge_number);
  endtask

  // A write that reached the core before a core reset and executed
  // again after it: its first execution edge is found from the outputs.
  task automatic resolve_double_window();
    window_t              window = double_windows.pop_front();
    ortalis_model #(TAPS) base = new model;
    ortalis_model #(TAPS) trial;
    bit                   found = 0;
    bit [31:0]            read_data;
    longint               candidate;
    bit                   good;
    int                   slot;

    for (candidate = window.first - 1; candidate <= window.last && !found; candidate++) begin
      trial = new base;
      good = 1;
      for (longint edge_number = window.first; edge_number <= window.last; edge_number++) begin
        slot = int'(edge_number & RING_MASK);
        trial.step(raw_coarse[slot], raw_fine[slot], reset_at[slot],
                   edge_number == candidate, window.access, read_data);
        if (edge_number >= first_check_edge && !outputs_match(trial, dut_out[slot])) good = 0;
      end
      if (good) begin
        found = 1;
        model = trial;
        windows_resolved++;
      end
    end
    if (!found) begin
      report_error($sformatf("no execution edge from %0d to %0d of the write to 0x%03h explains the outputs",
                   window.first, window.last, window.access.address));
      model = base;
      for (longint edge_number = window.first; edge_number <= window.last; edge_number++) step_model_once();
    end
  endtask

  // ----------------------------------------------------------------
  // Requests and responses
  // ----------------------------------------------------------------
  typedef struct {
    int          id;
    int          operation;
    int          tag;
    int          address;
    bit [31:0]   data;
    bit [15:0]   word [3];
    int          word_count;
  } request_t;

  request_t  send_queue [$];
  bit        driving = 0;
  request_t  driving_request;
  int        driving_word = 0;
  bit        driver_pause = 0;
  int        driver_gap_percent = 0;
  int        next_id = 1;
  int        next_tag = 0;

  bit        current_active = 0;
  request_t  current;
  int        current_words = 0;
  bit        current_complete = 0;
  longint    current_accept_edge = 0;
  longint    current_complete_fab = 0;
  bit [15:0] response_word [4];
  int        response_count = 0;

  bit        result_done [int];
  bit        result_error [int];
  bit        result_dropped [int];
  bit [31:0] result_data [int];
  longint    result_edge [int];
  longint    result_push_edge [int];
  int        result_address [int];
  int        result_operation [int];

  int        responses_checked = 0;
  int        requests_refused = 0;
  int        requests_dropped = 0;
  int        first_cycle_accesses = 0;

  function automatic request_t make_request(int operation, int address, bit [31:0] data);
    request_t request;
    request.id = next_id;
    next_id++;
    request.operation = operation;
    request.tag = next_tag;
    next_tag = (next_tag + 1) & 15;
    request.address = address;
    request.data = (operation == 1) ? data : 0;
    request.word[0] = {2'(operation), 4'(request.tag), 1'b0, 9'(address)};
    request.word[1] = data[31:16];
    request.word[2] = data[15:0];
    request.word_count = (operation == 1) ? 3 : 1;
    return request;
  endfunction

  function automatic int push_request(int operation, int address, bit [31:0] data);
    request_t request = make_request(operation, address, data);
    send_queue.push_back(request);
    result_push_edge[request.id] = core_edge;
    result_address[request.id] = address;
    result_operation[request.id] = operation;
    return request.id;
  endfunction

  // Execution edge from the stamp: E = R + stamp for the reset that
  // the core had last left at E
  task automatic resolve_response();
    bit        refused = request_refused(current.operation, current.address, current.data, TAPS);
    bit [15:0] header = current.word[0];
    bit [31:0] read_seen = {response_word[1], response_word[2]};
    int        stamp = response_word[3];
    longint    candidates [$];
    longint    edge_number;
    longint    next_start;
    longint    reset_start;
    window_t   window;

    responses_checked++;
    header[9] = refused;
    if (response_word[0] != header)
      report_error($sformatf("response header 0x%04h to request 0x%04h, expected 0x%04h",
                   response_word[0], current.word[0], header));
    if ((refused || current.operation == 1) && read_seen != 0)
      report_error($sformatf("response data 0x%08h to request 0x%04h, expected 0", read_seen, current.word[0]));
    if (refused && stamp != 0)
      report_error($sformatf("stamp %0d on a refused request 0x%04h", stamp, current.word[0]));

    result_done[current.id] = 1;
    result_error[current.id] = response_word[0][9];
    result_data[current.id] = read_seen;
    result_edge[current.id] = -1;
    if (refused) begin
      requests_refused++;
      return;
    end

    foreach (reset_ends[i]) begin
      edge_number = reset_ends[i] + stamp;
      while (edge_number + RING <= core_edge) edge_number += RING;
      next_start = (i + 1 < reset_starts.size()) ? reset_starts[i + 1] : core_edge + 1;
      if (edge_number > reset_ends[i] && edge_number < next_start
          && edge_number > current_accept_edge && edge_number <= core_edge)
        candidates.push_back(edge_number);
    end
    if (candidates.size() != 1) begin
      report_error($sformatf("stamp %0d of request 0x%04h gives %0d execution edges", stamp,
                   current.word[0], candidates.size()));
      return;
    end
    edge_number = candidates[0];
    if (resolved.exists(edge_number) || edge_number <= model.current_edge) begin
      report_error($sformatf("execution edge %0d of request 0x%04h is taken or already modelled",
                   edge_number, current.word[0]));
      return;
    end
    resolved[edge_number] = '{access: '{write: current.operation == 1, address: current.address,
                                        data: current.data},
                              read_seen: read_seen, id: current.id};
    result_edge[current.id] = edge_number;

    // a core reset between acceptance and execution
    reset_start = 0;
    foreach (reset_starts[i])
      if (reset_starts[i] > current_accept_edge && reset_starts[i] <= edge_number && reset_start == 0)
        reset_start = reset_starts[i];
    if (reset_start != 0 && current.operation == 1 && reset_start - 1 > current_accept_edge) begin
      window.first = current_accept_edge + 1;
      window.last = reset_start - 1;
      window.access = '{write: 1, address: current.address, data: current.data};
      double_windows.push_back(window);
    end
  endtask

  // ----------------------------------------------------------------
  // Receiver behaviour on cfg_out_ready
  // ----------------------------------------------------------------
  localparam int RECEIVER_ALWAYS = 0;
  localparam int RECEIVER_HOLD   = 1;
  localparam int RECEIVER_LATE   = 2;
  localparam int RECEIVER_RANDOM = 3;

  int receiver_mode = RECEIVER_ALWAYS;
  int receiver_hold_left = 0;

  // ----------------------------------------------------------------
  // Reset trackers on fab_clk
  // ----------------------------------------------------------------
  typedef struct {
    bit     active;
    longint low_edge;
    bit     released;
    longint high_edge;
  } reset_track_t;

  reset_track_t any_reset = '{default: 0};
  reset_track_t fab_reset = '{default: 0};
  bit           fab_drop_done = 0;
  bit           checks_on = 0;

  function automatic reset_track_t track(reset_track_t state, bit low, longint edge_number);
    if (low && !state.active) begin
      state.active = 1;
      state.low_edge = edge_number;
      state.released = 0;
    end else if (low && state.released) begin
      state.released = 0;
    end else if (!low && state.active && !state.released) begin
      state.released = 1;
      state.high_edge = edge_number;
    end
    if (state.active && state.released && edge_number > state.high_edge + 3) state.active = 0;
    return state;
  endfunction

  function automatic bit port_closed(reset_track_t state, longint edge_number);
    return state.active && edge_number >= state.low_edge + 3
           && (!state.released || edge_number <= state.high_edge + 3);
  endfunction

  // ----------------------------------------------------------------
  // Core edge monitor
  // ----------------------------------------------------------------
  always @(posedge core_clk) begin
    longint edge_number;
    int     slot;
    core_edge++;
    edge_number = core_edge;
    slot = int'(edge_number & RING_MASK);
    core_rise_prev = core_rise_last;
    core_rise_last = $realtime;

    dut_out[(edge_number - 1) & RING_MASK] = {adc_skip, adc_ref_sel, cal_valid, cal_fill, cal_data};
    raw_coarse[slot] = adc_coarse;
    raw_fine[slot] = adc_fine;

    // reset as the core logic sees it: the third synchronizer stage, or
    // the pin itself in test mode
    reset_at[slot] = test_mode ? !core_rst_n : !core_sync[2];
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

    // pins of the previous cycle
    if (first_check_edge >= 0 && edge_number - 1 >= first_check_edge) begin
      if (!cal_valid && (cal_data != 0 || cal_fill))
        report_error($sformatf("edge %0d: cal_data %0d cal_fill %0d while cal_valid is low",
                     edge_number - 1, cal_data, cal_fill));
      if (adc_skip) begin
        last_strobe_edge = edge_number - 1;
        strobe_edges.push_back(edge_number - 1);
        strobe_selects.push_back(adc_ref_sel);
      end
      if (measure_on) begin
        measure_cycles++;
        if (cal_valid) measure_valid++;
      end
    end

    // model up to the last recorded edge, but not past a request that
    // may still execute
    if (model != null && first_check_edge >= 0) begin
      automatic longint limit = edge_number - 1;
      if (current_active && current_accept_edge - 1 < limit) limit = current_accept_edge - 1;
      while (model.current_edge < limit) begin
        if (double_windows.size() != 0 && double_windows[0].first == model.current_edge + 1)
          resolve_double_window();
        else
          step_model_once();
      end
    end
  end

  // ----------------------------------------------------------------
  // ADC: answers adc_skip with the reference D cycles later
  // ----------------------------------------------------------------
  localparam int SIGNAL_NOISE     = 0;
  localparam int SIGNAL_RANDOM    = 1;
  localparam int SIGNAL_CONSTANT  = 2;
  localparam int SIGNAL_ALTERNATE = 3;

  subranging_adc adc;
  band_noise     noise;
  int            signal_mode = SIGNAL_CONSTANT;
  int            constant_coarse = 16;
  int            constant_fine = 128;
  int            alternate_coarse [2] = '{17, 14};
  int            alternate_fine [2] = '{128, 128};
  int            adc_delay = 1;
  real           adc_level [64];
  bit            adc_pending = 0;
  longint        adc_pending_edge = 0;
  int            adc_pending_index = 0;
  bit            leak_check_on = 1;
  int            marker_coarse = -1;
  int            marker_fine = 0;
  longint        marker_edge = 0;

  // codes of the TAPS samples ahead of the next reference conversion
  int            pattern_coarse [TAPS];
  int            pattern_fine [TAPS];
  bit            pattern_armed = 0;
  bit            pattern_active = 0;
  longint        pattern_edge = 0;

  always @(negedge core_clk) begin
    automatic longint capture = core_edge + 1;
    int     coarse;
    int     fine;

    if (adc_skip && first_check_edge >= 0 && core_edge >= first_check_edge) begin
      adc_pending = 1;
      adc_pending_edge = core_edge + adc_delay;
      adc_pending_index = adc_ref_sel;
      pattern_active = pattern_armed;
      pattern_armed = 0;
      if (pattern_active) pattern_edge = adc_pending_edge;
    end

    adc_reference_at[capture & RING_MASK] = 0;
    if (adc_pending && capture == adc_pending_edge) begin
      adc.convert(adc_level[adc_pending_index], coarse, fine);
      adc_reference_at[capture & RING_MASK] = leak_check_on;
      adc_pending = 0;
    end else if (adc_pending && pattern_active && capture >= adc_pending_edge - TAPS) begin
      coarse = pattern_coarse[adc_pending_edge - capture - 1];
      fine = pattern_fine[adc_pending_edge - capture - 1];
    end else if (marker_coarse >= 0) begin
      coarse = marker_coarse;
      fine = marker_fine;
      marker_edge = capture;
      marker_coarse = -1;
    end else begin
      case (signal_mode)
        SIGNAL_NOISE:     adc.convert(noise.next(), coarse, fine);
        SIGNAL_RANDOM: begin
          coarse = rng.below(32);
          fine = rng.below(256);
        end
        SIGNAL_ALTERNATE: begin
          coarse = alternate_coarse[capture & 1];
          fine = alternate_fine[capture & 1];
        end
        default: begin
          coarse = constant_coarse;
          fine = constant_fine;
        end
      endcase
    end
    adc_coarse = 5'(coarse);
    adc_fine = 8'(fine);
  end

  // ----------------------------------------------------------------
  // Fabric edge: handshake checks, request driver, response receiver
  // ----------------------------------------------------------------
  bit        previous_out_valid = 0;
  bit        previous_out_ready = 0;
  bit [15:0] previous_out_data = 0;
  bit        previous_out_more = 0;
  bit        previous_in_ready = 0;

  always @(posedge fab_clk) begin
    longint edge_number;
    bit     in_transfer;
    bit     out_transfer;
    bit     any_low;
    bit     in_closed;
    bit     out_closed;

    fab_edge++;
    edge_number = fab_edge;
    fab_rise_prev = fab_rise_last;
    fab_rise_last = $realtime;
    in_transfer = cfg_in_valid && cfg_in_ready;
    out_transfer = cfg_out_valid && cfg_out_ready;

    // reset windows
    any_low = !core_rst_n || !fab_rst_n;
    any_reset = track(any_reset, any_low, edge_number);
    fab_reset = track(fab_reset, !fab_rst_n, edge_number);
    if (fab_reset.active && edge_number == fab_reset.low_edge) fab_drop_done = 0;
    in_closed = port_closed(any_reset, edge_number) && !test_mode;
    out_closed = port_closed(fab_reset, edge_number) && !test_mode;

    if (checks_on) begin
      if (in_closed && cfg_in_ready)
        report_error($sformatf("fab edge %0d: cfg_in_ready high %0d edges after a reset pin was sampled low",
                     edge_number, edge_number - any_reset.low_edge));
      if (out_closed && out_transfer)
        report_error($sformatf("fab edge %0d: response word transferred in fabric reset", edge_number));
      if (current_active && current_complete && edge_number > current_complete_fab && cfg_in_ready)
        report_error($sformatf("fab edge %0d: cfg_in_ready high while a request is held", edge_number));
      if (!fab_reset.active && previous_out_valid && !previous_out_ready
          && (!cfg_out_valid || cfg_out_data != previous_out_data))
        report_error($sformatf("fab edge %0d: response word changed before it was taken", edge_number));
      if (!fab_reset.active && previous_out_more && !cfg_out_valid)
        report_error($sformatf("fab edge %0d: gap inside a response", edge_number));
      if (in_transfer && !previous_in_ready && any_reset.released
          && edge_number <= any_reset.high_edge + 12)
        first_cycle_accesses++;
    end

    // request words taken
    if (in_transfer && driving) begin
      if (driving_word == 0) begin
        if (current_active)
          report_error($sformatf("fab edge %0d: header taken before the previous response ended", edge_number));
        current = driving_request;
        current_active = 1;
        current_words = 0;
        current_complete = 0;
        current_accept_edge = core_edge;
        response_count = 0;
      end
      current_words++;
      if (current_words == current.word_count) begin
        current_complete = 1;
        current_complete_fab = edge_number;
      end
      driving_word++;
      if (driving_word == driving_request.word_count) driving = 0;
    end

    // response words taken
    if (out_transfer) begin
      if (!current_active || !current_complete) begin
        if (checks_on)
          report_error($sformatf("fab edge %0d: response word 0x%04h with no request held", edge_number, cfg_out_data));
      end else begin
        response_word[response_count] = cfg_out_data;
        response_count++;
        if (response_count == 4) begin
          resolve_response();
          current_active = 0;
        end
      end
    end
    previous_out_more = out_transfer && current_active && response_count > 0 && response_count < 4;
    previous_out_valid = cfg_out_valid;
    previous_out_ready = cfg_out_ready;
    previous_out_data = cfg_out_data;
    previous_in_ready = cfg_in_ready;

    // a fabric reset drops the request and its response
    if (fab_reset.active && edge_number == fab_reset.low_edge + 2 && !fab_drop_done) begin
      fab_drop_done = 1;
      if (current_active) drop_current();
      if (driving && driving_word > 0) driving = 0;
    end
    if (fab_reset.active && fab_reset.released && edge_number == fab_reset.high_edge) settle_dropped();

    // next request word
    if (!driving && send_queue.size() != 0) begin
      driving_request = send_queue.pop_front();
      driving = 1;
      driving_word = 0;
    end
    if (driving && !(driver_pause && driving_word > 0)
        && ((cfg_in_valid && !in_transfer) || driver_gap_percent == 0 || rng.below(100) >= driver_gap_percent)) begin
      cfg_in_valid <= 1;
      cfg_in_data <= driving_request.word[driving_word];
    end else begin
      cfg_in_valid <= 0;
    end

    // receiver
    case (receiver_mode)
      RECEIVER_HOLD: begin
        if (receiver_hold_left > 0) begin
          receiver_hold_left--;
          cfg_out_ready <= 0;
        end else begin
          cfg_out_ready <= 1;
          if (rng.below(100) < 4) receiver_hold_left = rng.between(20, 300);
        end
      end
      RECEIVER_LATE:   cfg_out_ready <= cfg_out_valid && !out_transfer;
      RECEIVER_RANDOM: cfg_out_ready <= rng.below(2);
      default:         cfg_out_ready <= 1;
    endcase
  end

  // Writes dropped by a fabric reset may or may not have executed
  config_access_t dropped_writes [$];

  task automatic drop_current();
    requests_dropped++;
    result_done[current.id] = 1;
    result_dropped[current.id] = 1;
    result_edge[current.id] = -1;
    if (current_complete && current.operation == 1
        && !request_refused(current.operation, current.address, current.data, TAPS))
      dropped_writes.push_back('{write: 1, address: current.address, data: current.data});
    current_active = 0;
  endtask

  task automatic settle_dropped();
    longint edge_number = core_edge + 16;
    while (dropped_writes.size() != 0) begin
      uncertain_at[edge_number] = dropped_writes.pop_front();
      edge_number++;
    end
  endtask

  // ----------------------------------------------------------------
  // Scenario tasks
  // ----------------------------------------------------------------
  task automatic wait_core(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_result(int id);
    int waited = 0;
    while (!result_done.exists(id)) begin
      @(posedge fab_clk);
      waited++;
      if (waited == 20000) report_error($sformatf("no response to request %0d", id));
      if (waited > 20000) return;
    end
  endtask

  task automatic write_register(int address, bit [31:0] data, output bit error);
    int id = push_request(1, address, data);
    wait_result(id);
    error = result_error.exists(id) ? result_error[id] : 1;
  endtask

  task automatic write(int address, bit [31:0] data);
    bit error;
    write_register(address, data, error);
    if (error) report_error($sformatf("write of 0x%08h to 0x%03h refused", data, address));
  endtask

  task automatic read(int address, output bit [31:0] data);
    int id = push_request(0, address, 0);
    wait_result(id);
    data = result_data.exists(id) ? result_data[id] : 0;
    if (result_error.exists(id) && result_error[id])
      report_error($sformatf("read of 0x%03h refused", address));
  endtask

  task automatic drain();
    int waited = 0;
    while ((send_queue.size() != 0 || driving || current_active) && waited < 20000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (waited >= 20000) report_error("requests still pending at the end");
  endtask

  // Keeps an asynchronous pin change 30 ps away from both clocks' edges
  task automatic settle();
    realtime now;
    realtime since;
    realtime core_step = core_rise_last - core_rise_prev;
    realtime fab_step = fab_rise_last - fab_rise_prev;
    for (int i = 0; i < 100; i++) begin
      now = $realtime;
      since = now - core_rise_last;
      if (since > 0.03 && core_step - since > 0.03) begin
        since = now - fab_rise_last;
        if (since > 0.03 && fab_step - since > 0.03) return;
      end
      #0.011;
    end
  endtask

  // Holds the asserted reset pins until both clocks have sampled them
  // low on at least the given number of edges, then releases them
  task automatic hold_and_release(int fabric_edges);
    longint core_start = core_edge;
    longint fabric_start = fab_edge;
    while (fab_edge - fabric_start < fabric_edges || core_edge - core_start < 4) begin
      @(posedge fab_clk or posedge core_clk);
      #0.001;
    end
    #0.1;
    settle();
    core_rst_n = 1;
    fab_rst_n = 1;
  endtask

  // Reset pulse of the minimum length plus extra fabric cycles
  task automatic pulse_reset(bit core, bit fabric, int extra_cycles = 0);
    settle();
    if (core) core_rst_n = 0;
    if (fabric) fab_rst_n = 0;
    if (core) adc_delay = 1;
    hold_and_release(4 + extra_cycles);
  endtask

  task automatic wait_ready_after_reset();
    int waited = 0;
    while ((core_in_reset || any_reset.active) && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    wait_core(24);
  endtask

  // ----------------------------------------------------------------
  // Register values for traffic
  // ----------------------------------------------------------------
  // Mostly moderate values, with the ends of each range one time in five
  bit extreme_values = 0;

  function automatic bit [31:0] random_value(int address);
    if (extreme_values && rng.below(5) == 0) begin
      if (address < ADDRESS_GAIN)          return rng.below(2) ? 32'h0001FFFF : 32'hFFFE0000;
      if (address < ADDRESS_COEFFICIENT)   return rng.below(2) ? 32'h0003FFFF : 32'h00000000;
      if (address < ADDRESS_SEQUENCE)      return rng.below(2) ? 32'h0001FFFF : 32'hFFFE0000;
    end
    if (address < ADDRESS_GAIN)        return 32'(rng.between(-2048, 2048));
    if (address < ADDRESS_COEFFICIENT) return 32'(65536 + rng.between(-800, 800));
    if (address < ADDRESS_LEVEL)       return 32'(rng.between(-40000, 40000));
    if (address < ADDRESS_SEQUENCE)    return 32'(rng.between(-120000, 120000));
    if (address < ADDRESS_ENABLES)     return 32'(rng.below(64));
    case (address)
      ADDRESS_ENABLES: return 32'(rng.below(8));
      ADDRESS_PERIOD:  return 32'(rng.between(64, 1024));
      ADDRESS_LENGTH:  return 32'(rng.between(1, 64));
      ADDRESS_DELAY:   return 32'(rng.between(1, 16));
      default:         return 32'(rng.below(16));
    endcase
  endfunction

  function automatic int random_address();
    int choice = rng.below(8);
    case (choice)
      0: return ADDRESS_OFFSET + rng.below(32);
      1: return ADDRESS_GAIN + rng.below(32);
      2, 3: return ADDRESS_COEFFICIENT + rng.below(TAPS);
      4: return ADDRESS_LEVEL + rng.below(64);
      5: return ADDRESS_SEQUENCE + rng.below(64);
      default: return ADDRESS_ENABLES + rng.below(8);
    endcase
  endfunction

  // Refused requests of every kind
  task automatic push_refused();
    int choice = rng.below(12);
    case (choice)
      0: void'(push_request(2, random_address(), 0));
      1: void'(push_request(3, random_address(), 0));
      2: void'(push_request(rng.below(2), (TAPS < 12) ? ADDRESS_COEFFICIENT + TAPS + rng.below(12 - TAPS) : 'h07F, 0));
      3: void'(push_request(rng.below(2), 'h04C + rng.below('h34), 0));
      4: void'(push_request(rng.below(2), 'h108 + rng.below('hF8), 0));
      5: void'(push_request(1, ADDRESS_STATUS, 0));
      6: void'(push_request(1, ADDRESS_PERIOD, rng.below(2) ? 63 : 1025));
      7: void'(push_request(1, ADDRESS_LENGTH, rng.below(2) ? 0 : 65));
      8: void'(push_request(1, ADDRESS_DELAY, rng.below(2) ? 0 : 17));
      9: void'(push_request(1, ADDRESS_LMS_SHIFT + rng.below(3), 16 + rng.below(100)));
      10: void'(push_request(1, ADDRESS_OFFSET + rng.below(32), 32'h00020000));
      default: void'(push_request(1, ADDRESS_GAIN + rng.below(32), 32'h00040000));
    endcase
  endtask

  // ----------------------------------------------------------------
  // Background configuration traffic
  // ----------------------------------------------------------------
  localparam int TRAFFIC_OFF      = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_SAFE     = 2;
  localparam int TRAFFIC_ALL      = 3;

  int traffic = TRAFFIC_OFF;
  int traffic_depth = 1;

  always @(posedge fab_clk) begin
    int choice;
    int address;
    if (traffic != TRAFFIC_OFF && send_queue.size() < traffic_depth) begin
      choice = rng.below(100);
      case (traffic)
        TRAFFIC_WORKLOAD: begin
          if (choice < 55) begin
            void'(push_request(0, rng.below(2) ? ADDRESS_COEFFICIENT + rng.below(TAPS)
                                              : (rng.below(2) ? rng.below(64) : ADDRESS_STATUS), 0));
          end else if (choice < 75) begin
            address = ADDRESS_COEFFICIENT + rng.below(TAPS);
            void'(push_request(1, address, 32'(rng.between(-30000, 30000))));
          end else if (choice < 90) begin
            address = rng.below(64);
            void'(push_request(1, address, random_value(address)));
          end else if (choice < 95) begin
            address = ADDRESS_LEVEL + 32 + rng.below(32);
            void'(push_request(1, address, random_value(address)));
          end else begin
            push_refused();
          end
        end
        TRAFFIC_SAFE: begin
          if (choice < 60) void'(push_request(0, random_address(), 0));
          else if (choice < 92) void'(push_request(1, ADDRESS_LEVEL + 48 + rng.below(16), 32'(rng.between(-100000, 100000))));
          else push_refused();
        end
        default: begin
          // the ADC follows the return delay only when the bench sets it
          address = random_address();
          if (address == ADDRESS_DELAY || address == ADDRESS_STATUS) address = ADDRESS_ENABLES;
          if (choice < 45) void'(push_request(0, address, 0));
          else if (choice < 92) void'(push_request(1, address, random_value(address)));
          else push_refused();
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Common set-up
  // ----------------------------------------------------------------
  // Level table entry r at segment coarse and fine offset d (2 LSB steps)
  task automatic program_level(int index, int coarse, int fine_offset);
    real level = 512.0 * coarse - 7936.0 + 2.0 * fine_offset + adc.offset_error[coarse];
    adc_level[index] = level;
    write(ADDRESS_LEVEL + index, 32'($rtoi(level * 16.0)));
  endtask

  task automatic start_run();
    for (int r = 0; r < 64; r++) adc_level[r] = 0.0;
    for (int i = 0; i < RING; i++) begin
      dut_out[i] = 0;
      raw_coarse[i] = 16;
      raw_fine[i] = 128;
      reset_at[i] = 1;
      adc_reference_at[i] = 0;
    end
    fab_phase = 0.3 + 0.001 * rng.below(1900);
    clocks_started = 1;
    model = new();

    // both resets at their minimum length from power-up
    wait_fab(2);
    core_rst_n = 0;
    fab_rst_n = 0;
    wait_fab(2);
    pulse_reset(1, 1, 0);
    wait_ready_after_reset();
    checks_on = 1;
  endtask

  task automatic finish_run();
    int waited = 0;
    traffic = TRAFFIC_OFF;
    receiver_mode = RECEIVER_ALWAYS;
    driver_pause = 0;
    drain();
    wait_core(64);
    while (model.current_edge < core_edge - 2 && waited < 100000) begin
      @(posedge core_clk);
      waited++;
    end
    if (compared_edges < 500) report_error($sformatf("only %0d edges compared", compared_edges));
    if (resolved.size() != 0) report_error($sformatf("%0d executed requests never modelled", resolved.size()));
    $display("edges %0d compared %0d responses %0d refused %0d dropped %0d errors %0d",
             core_edge, compared_edges, responses_checked, requests_refused, requests_dropped, error_count);
    $display("writes across a core reset %0d, writes of unknown outcome %0d", windows_resolved, uncertain_writes);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  `include "ortalis_tb_tests.svh"

  // ----------------------------------------------------------------
  // Run selection and watchdog
  // ----------------------------------------------------------------
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));

    // fabric clock of the same kit as the core period, 400 MHz or 50 MHz
    fab_period = (core_period > 2.0) ? 20.0 : 2.5;
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    rng = new(seed);
    test_mode = (test_name == "testmode");
    adc = new();
    noise = new(1125.0, 5.0, 204.0, 47, 1800.0, seed + 1000);
    $display("test %s seed %0d core period %0.4f ns fabric period %0.2f ns taps %0d", test_name, seed, core_period,
             fab_period, TAPS);
    start_run();
    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "settings":     test_settings();
      "backpressure": test_backpressure();
      "o1":           test_o1();
      "o2":           test_o2();
      "o3":           test_o3();
      "l1":           test_l1();
      "l2":           test_l2();
      "l3":           test_l3();
      "mixed":        test_mixed();
      "testmode":     test_testmode();
      default:        report_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #400000;
    report_error("watchdog: run exceeded 400 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// ortalis_tb_tests.svh  Directed and random runs of the testbench
// ------------------------------------------------------------------

  // ----------------------------------------------------------------
  // Shared set-up
  // ----------------------------------------------------------------
  task automatic configure_calibration(int period, int length, int delay, int enables);
    // the ADC takes the new delay only with no strobe in flight
    write(ADDRESS_ENABLES, 0);
    wait_core(20);
    for (int r = 0; r < length; r++) begin
      program_level(r, rng.between(10, 21), rng.between(-100, 100));
      write(ADDRESS_SEQUENCE + r, r);
    end
    write(ADDRESS_PERIOD, period);
    write(ADDRESS_LENGTH, length);
    write(ADDRESS_DELAY, delay);
    adc_delay = delay;
    write(ADDRESS_LMS_SHIFT, 6);
    write(ADDRESS_ENABLES, enables);
  endtask

  function automatic bit [31:0] reset_value(int address);
    if (address >= ADDRESS_GAIN && address < ADDRESS_COEFFICIENT) return GAIN_RESET;
    case (address)
      ADDRESS_PERIOD:       return 1024;
      ADDRESS_LENGTH:       return 1;
      ADDRESS_DELAY:        return 1;
      ADDRESS_LMS_SHIFT:    return 8;
      ADDRESS_OFFSET_SHIFT: return 4;
      ADDRESS_GAIN_SHIFT:   return 8;
      default:              return 0;
    endcase
  endfunction

  task automatic wait_strobe_after(longint edge_number, output longint strobe);
    int waited = 0;
    while (last_strobe_edge <= edge_number && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) report_error("no strobe");
    strobe = last_strobe_edge;
  endtask

  task automatic wait_for_header();
    int waited = 0;
    while (!current_active && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
  endtask

  // ----------------------------------------------------------------
  // workload: sustained traffic, throughput and latency
  // ----------------------------------------------------------------
  task automatic test_workload();
    longint found = -1;

    // latency of a marker sample, from the pins
    signal_mode = SIGNAL_CONSTANT;
    wait_core(40);
    marker_fine = 200;
    marker_coarse = 25;
    wait_core(30);
    for (longint t = marker_edge; t < marker_edge + 30 && found < 0; t++)
      if (dut_out[t & RING_MASK].valid && $signed(dut_out[t & RING_MASK].data) == 5008) found = t;
    if (found < 0) report_error("latency marker not seen at the east pins");
    else $display("FIGURE latency_cycles %0d", found + 1 - marker_edge);

    // calibration, adaptation and estimation on band-limited input
    adc.randomize_errors(rng, 4.0, 0.004);
    signal_mode = SIGNAL_NOISE;
    write(ADDRESS_OFFSET_SHIFT, 4);
    write(ADDRESS_GAIN_SHIFT, 8);
    configure_calibration(64, 16, rng.between(1, 16), 7);
    traffic = TRAFFIC_WORKLOAD;
    wait_core(2000);

    measure_on = 1;
    wait_core(20000);
    measure_on = 0;
    $display("workload window %0d cycles, %0d valid, %0d strobes", measure_cycles, measure_valid,
             strobe_edges.size());
    $display("FIGURE samples_per_cycle %0.4f", real'(measure_valid) / real'(measure_cycles));
    if (measure_valid != measure_cycles) report_error("a cycle without a valid sample in the window");
  endtask

  // ----------------------------------------------------------------
  // resets: each domain alone and together, in traffic and transfers
  // ----------------------------------------------------------------
  bit [31:0] level_shadow [64];

  task automatic check_level(int index, bit [31:0] written, bit core_involved);
    bit [31:0] seen;
    read(ADDRESS_LEVEL + index, seen);
    if (seen != written && seen != level_shadow[index] && !(core_involved && seen == 0))
      report_error($sformatf("level %0d holds 0x%08h after a reset, written 0x%08h, old 0x%08h",
                   index, seen, written, level_shadow[index]));
    level_shadow[index] = seen;
  endtask

  task automatic test_resets();
    int        kind;
    int        id;
    int        index;
    bit [31:0] data;
    bit        core;
    bit        fabric;

    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;
    configure_calibration(64, 8, rng.between(1, 16), 7);
    for (int r = 0; r < 64; r++) level_shadow[r] = 0;
    for (int r = 0; r < 8; r++) read(ADDRESS_LEVEL + r, level_shadow[r]);

    // each domain alone and both together, in traffic
    for (int i = 0; i < 9; i++) begin
      kind = i % 3;
      traffic = (kind == 0) ? TRAFFIC_ALL : TRAFFIC_SAFE;
      traffic_depth = 2;
      wait_core(rng.between(150, 500));
      pulse_reset(kind != 1, kind != 0, rng.below(3));
      void'(push_request(0, random_address(), 0));
      wait_ready_after_reset();
      traffic = TRAFFIC_OFF;
      drain();
      if (kind != 1) configure_calibration(64, 8, rng.between(1, 16), 7);
    end
    traffic_depth = 1;

    // a minimum-length reset started in each core cycle of a transfer
    for (int r = 48; r < 64; r++) read(ADDRESS_LEVEL + r, level_shadow[r]);
    for (int sweep = 0; sweep < 108; sweep++) begin
      int j = sweep / 3;
      kind = sweep % 3;
      core = (kind != 1);
      fabric = (kind != 0);
      index = 48 + (sweep % 16);
      data = 32'(rng.between(-100000, 100000));
      if (sweep % 4 == 3) id = push_request(0, ADDRESS_LEVEL + index, 0);
      else id = push_request(1, ADDRESS_LEVEL + index, data);
      wait_for_header();
      wait_core(j);
      #(0.3 * core_period);
      pulse_reset(core, fabric, 0);
      void'(push_request(0, ADDRESS_STATUS, 0));
      wait_result(id);
      if (core && !fabric && result_dropped.exists(id))
        report_error("a core reset dropped a request");
      wait_ready_after_reset();
      drain();
      if (sweep % 4 != 3) check_level(index, data, core);
      if (core) for (int r = 0; r < 64; r++) level_shadow[r] = (r == index) ? level_shadow[r] : 0;
    end

    // core reset inside a write packet: the parser stays in sweep
    for (int i = 0; i < 3; i++) begin
      data = 32'(rng.between(-100000, 100000));
      driver_pause = 1;
      id = push_request(1, ADDRESS_LEVEL + 50, data);
      wait_for_header();
      wait_fab(i + 1);
      pulse_reset(1, 0, i);
      wait_ready_after_reset();
      driver_pause = 0;
      wait_result(id);
      if (result_error[id] || result_dropped.exists(id)) report_error("write split by a core reset failed");
      read(ADDRESS_LEVEL + 50, level_shadow[50]);
      if (level_shadow[50] != data)
        report_error($sformatf("write split by a core reset left 0x%08h, written 0x%08h", level_shadow[50], data));
    end

    // fabric reset inside a write packet: the partial packet is dropped
    for (int i = 0; i < 3; i++) begin
      driver_pause = 1;
      id = push_request(1, ADDRESS_LEVEL + 51, 32'(rng.between(-100000, 100000)));
      wait_for_header();
      wait_fab(i + 1);
      pulse_reset(0, 1, i);
      driver_pause = 0;
      wait_ready_after_reset();
      wait_result(id);
      if (!result_dropped.exists(id)) report_error("partial packet not dropped by a fabric reset");
      read(ADDRESS_LEVEL + 51, data);
      if (data != level_shadow[51])
        report_error($sformatf("dropped partial write changed level 51 to 0x%08h", data));
    end

    // a reset pin falling 20 ps before a fabric edge, during a pending write
    for (int i = 0; i < 8; i++) begin
      core = (i % 2 == 0);
      data = 32'(rng.between(-100000, 100000));
      id = push_request(1, ADDRESS_LEVEL + 52, data);
      while (!(current_active && current_complete)) @(posedge fab_clk);
      wait_fab(i / 2);
      @(posedge fab_clk);
      #(fab_period - 0.02);
      if (core) core_rst_n = 0;
      else fab_rst_n = 0;
      hold_and_release(4);
      wait_result(id);
      wait_ready_after_reset();
      drain();
      check_level(52, data, core);
      if (core) for (int r = 0; r < 64; r++) level_shadow[r] = (r == 52) ? level_shadow[r] : 0;
    end

    // both resets at minimum length from random states
    for (int i = 0; i < 4; i++) begin
      configure_calibration(64, 4, rng.between(1, 16), rng.below(8));
      signal_mode = rng.below(2) ? SIGNAL_NOISE : SIGNAL_RANDOM;
      traffic = TRAFFIC_SAFE;
      wait_core(rng.between(100, 400));
      #(0.001 * rng.below(2500));
      pulse_reset(1, 1, 0);
      traffic = TRAFFIC_OFF;
      wait_ready_after_reset();
      drain();
    end
    $display("first-cycle accesses after a reset: %0d", first_cycle_accesses);
    if (first_cycle_accesses == 0) report_error("no access in the first cycle after a reset");
  endtask

  // ----------------------------------------------------------------
  // settings at the ends of their ranges, and refused writes
  // ----------------------------------------------------------------
  typedef struct {
    int        address;
    bit [31:0] data;
  } write_case_t;

  int adc_delay_values [2] = '{16, 1};

  task automatic check_strobe_spacing(int period, int count);
    int last = strobe_edges.size() - 1;
    if (last < count) begin
      report_error($sformatf("only %0d strobes at period %0d", strobe_edges.size(), period));
      return;
    end
    for (int i = last - count + 1; i <= last; i++)
      if (strobe_edges[i] - strobe_edges[i - 1] != period)
        report_error($sformatf("strobes %0d edges apart at period %0d", strobe_edges[i] - strobe_edges[i - 1], period));
  endtask

  task automatic test_settings();
    bit [31:0]   value_before;
    bit [31:0]   value_after;
    bit          error;
    int          sequence_value [64];
    int          position;
    write_case_t refused [$];
    write_case_t accepted [$];

    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;

    // skip period 64 and 1024
    configure_calibration(64, 1, 1, 1);
    wait_core(600);
    check_strobe_spacing(64, 6);
    write(ADDRESS_PERIOD, 1024);
    wait_core(2200);
    check_strobe_spacing(1024, 1);
    write(ADDRESS_PERIOD, 64);

    // sequence length 64 and 1
    for (int i = 0; i < 64; i++) begin
      sequence_value[i] = (i * 37 + 5) & 63;
      program_level(i, rng.between(8, 23), rng.between(-120, 120));
      write(ADDRESS_SEQUENCE + i, sequence_value[i]);
    end
    write(ADDRESS_LENGTH, 64);
    strobe_selects.delete();
    wait_core(64 * 66);
    position = -1;
    for (int i = 0; i < 64; i++) if (sequence_value[i] == strobe_selects[2]) position = i;
    for (int i = 3; i < strobe_selects.size(); i++) begin
      position = (position + 1) & 63;
      if (strobe_selects[i] != sequence_value[position])
        report_error($sformatf("strobe %0d selected %0d, sequence gives %0d", i, strobe_selects[i], sequence_value[position]));
    end
    write(ADDRESS_LENGTH, 1);
    strobe_selects.delete();
    wait_core(64 * 6);
    for (int i = 1; i < strobe_selects.size(); i++)
      if (strobe_selects[i] != sequence_value[0])
        report_error($sformatf("length 1 selected %0d", strobe_selects[i]));

    // return delay 16 and 1, changed with calibration off
    foreach (adc_delay_values[i]) begin
      write(ADDRESS_ENABLES, 0);
      wait_core(30);
      write(ADDRESS_DELAY, adc_delay_values[i]);
      adc_delay = adc_delay_values[i];
      write(ADDRESS_ENABLES, 5);
      wait_core(400);
    end

    // delay changed with a strobe in flight: the issued strobe keeps its own
    leak_check_on = 0;
    for (int i = 0; i < 4; i++) begin
      write(ADDRESS_DELAY, 16 - 5 * i);
      wait_core(rng.between(40, 90));
    end
    write(ADDRESS_ENABLES, 0);
    wait_core(40);
    write(ADDRESS_DELAY, 16);
    adc_delay = 16;
    leak_check_on = 1;

    // step shifts 0 and 15, saturating the accumulators and tables
    program_level(0, 10, 120);
    write(ADDRESS_LEVEL + 1, 32'(-131072));
    write(ADDRESS_LEVEL + 2, 32'(131071));
    for (int i = 0; i < 3; i++) write(ADDRESS_SEQUENCE + i, i);
    write(ADDRESS_LENGTH, 3);
    write(ADDRESS_LMS_SHIFT, 0);
    write(ADDRESS_OFFSET_SHIFT, 0);
    write(ADDRESS_GAIN_SHIFT, 0);
    signal_mode = SIGNAL_RANDOM;
    write(ADDRESS_ENABLES, 7);
    traffic = TRAFFIC_ALL;
    wait_core(2500);
    traffic = TRAFFIC_OFF;
    drain();
    write(ADDRESS_LMS_SHIFT, 15);
    write(ADDRESS_OFFSET_SHIFT, 15);
    write(ADDRESS_GAIN_SHIFT, 15);
    signal_mode = SIGNAL_NOISE;
    wait_core(1500);

    // refused writes change nothing
    write(ADDRESS_ENABLES, 0);
    wait_core(40);
    refused = '{'{ADDRESS_PERIOD, 63}, '{ADDRESS_PERIOD, 1025}, '{ADDRESS_PERIOD, 2047}, '{ADDRESS_PERIOD, 32'hFFFFFFFF},
                '{ADDRESS_LENGTH, 0}, '{ADDRESS_LENGTH, 65}, '{ADDRESS_LENGTH, 127},
                '{ADDRESS_DELAY, 0}, '{ADDRESS_DELAY, 17}, '{ADDRESS_DELAY, 31},
                '{ADDRESS_LMS_SHIFT, 16}, '{ADDRESS_OFFSET_SHIFT, 255}, '{ADDRESS_GAIN_SHIFT, 32'h80000000},
                '{ADDRESS_ENABLES, 8}, '{ADDRESS_SEQUENCE + 3, 64}, '{ADDRESS_GAIN + 5, 32'h00040000},
                '{ADDRESS_OFFSET + 7, 32'h00020000}, '{ADDRESS_OFFSET + 7, 32'hFFFC0000},
                '{ADDRESS_LEVEL + 9, 32'h00020000}, '{ADDRESS_COEFFICIENT + 2, 32'h80000000},
                '{ADDRESS_STATUS, 0}};
    foreach (refused[i]) begin
      read(refused[i].address, value_before);
      write_register(refused[i].address, refused[i].data, error);
      read(refused[i].address, value_after);
      if (!error) report_error($sformatf("write of 0x%08h to 0x%03h not refused", refused[i].data, refused[i].address));
      if (value_after != value_before) report_error($sformatf("refused write changed 0x%03h", refused[i].address));
    end
    refused = '{'{ADDRESS_COEFFICIENT + TAPS, 0}, '{'h04C, 0}, '{'h07F, 0}, '{'h108, 0}, '{'h1FF, 1}};
    foreach (refused[i]) begin
      write_register(refused[i].address, refused[i].data, error);
      if (!error) report_error($sformatf("write to 0x%03h not refused", refused[i].address));
      void'(push_request(0, refused[i].address, 0));
    end
    for (int operation = 2; operation < 4; operation++) begin
      void'(push_request(operation, ADDRESS_ENABLES, 0));
      void'(push_request(operation, 'h1FF, 0));
    end
    drain();

    // accepted ends of the ranges read back as written
    accepted = '{'{ADDRESS_PERIOD, 64}, '{ADDRESS_PERIOD, 1024}, '{ADDRESS_LENGTH, 1}, '{ADDRESS_LENGTH, 64},
                 '{ADDRESS_DELAY, 1}, '{ADDRESS_DELAY, 16}, '{ADDRESS_LMS_SHIFT, 0}, '{ADDRESS_LMS_SHIFT, 15},
                 '{ADDRESS_OFFSET_SHIFT, 0}, '{ADDRESS_OFFSET_SHIFT, 15}, '{ADDRESS_GAIN_SHIFT, 0},
                 '{ADDRESS_GAIN_SHIFT, 15}, '{ADDRESS_OFFSET + 1, 32'hFFFE0000}, '{ADDRESS_OFFSET + 1, 32'h0001FFFF},
                 '{ADDRESS_GAIN + 1, 32'h0003FFFF}, '{ADDRESS_GAIN + 1, 0}, '{ADDRESS_COEFFICIENT, 32'hFFFE0000},
                 '{ADDRESS_COEFFICIENT + TAPS - 1, 32'h0001FFFF}, '{ADDRESS_SEQUENCE + 63, 63},
                 '{ADDRESS_LEVEL + 63, 32'hFFFE0000}, '{ADDRESS_ENABLES, 7}, '{ADDRESS_ENABLES, 0}};
    foreach (accepted[i]) begin
      write(accepted[i].address, accepted[i].data);
      read(accepted[i].address, value_after);
      if (value_after != accepted[i].data)
        report_error($sformatf("0x%03h reads 0x%08h after writing 0x%08h", accepted[i].address, value_after, accepted[i].data));
    end
  endtask

  // ----------------------------------------------------------------
  // cfg_out backpressure
  // ----------------------------------------------------------------
  task automatic test_backpressure();
    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;
    configure_calibration(64, 8, rng.between(1, 16), 7);
    traffic = TRAFFIC_WORKLOAD;
    traffic_depth = 2;
    driver_gap_percent = 30;
    receiver_mode = RECEIVER_HOLD;
    wait_core(9000);
    receiver_mode = RECEIVER_LATE;
    wait_core(5000);
    receiver_mode = RECEIVER_RANDOM;
    wait_core(5000);
    driver_gap_percent = 0;
    $display("backpressure responses %0d", responses_checked);
  endtask

  // ----------------------------------------------------------------
  // O1: the update sign rule, computed here in the sample domain
  // ----------------------------------------------------------------
  task automatic test_o1();
    longint accumulator [TAPS];
    int     amplitude_fine [4] = '{128, 178, 78, 168};
    int     shift_value [4] = '{0, 0, 2, 1};
    longint event_edge;
    longint sum;
    int     prediction;
    int     error;
    int     step_value;
    int     sample;
    bit [31:0] seen;

    // y = +768 / -768 at the start, c_1 = -1 predicts it exactly
    signal_mode = SIGNAL_ALTERNATE;
    alternate_coarse = '{17, 14};
    alternate_fine = '{128, 128};
    wait_core(40);
    write(ADDRESS_COEFFICIENT, 32'(-65536));
    for (int k = 0; k < TAPS; k++) accumulator[k] = (k == 0) ? -65536 * 64 : 0;
    wait_core(40);
    write(ADDRESS_ENABLES, 2);

    for (int change = 1; change < 4; change++) begin
      write(ADDRESS_LMS_SHIFT, shift_value[change]);
      wait_core(20);

      // amplitude change: one nonzero error, at the first new sample
      @(negedge core_clk);
      alternate_fine = '{amplitude_fine[change], 256 - amplitude_fine[change]};
      event_edge = core_edge + 1;
      wait_core(60);

      // the same update computed from the captured codes
      sum = 0;
      for (int k = 1; k <= TAPS; k++) begin
        sample = 512 * raw_coarse[(event_edge - k) & RING_MASK] - 7936 + 2 * (raw_fine[(event_edge - k) & RING_MASK] - 128);
        sum += (accumulator[k - 1] >>> 6) * sample;
      end
      prediction = int'(saturate(round_half_up(sum, 16), 14));
      sample = 512 * raw_coarse[event_edge & RING_MASK] - 7936 + 2 * (raw_fine[event_edge & RING_MASK] - 128);
      error = sample - prediction;
      step_value = error >>> shift_value[change];
      for (int k = 1; k <= TAPS; k++) begin
        sample = 512 * raw_coarse[(event_edge - k) & RING_MASK] - 7936 + 2 * (raw_fine[(event_edge - k) & RING_MASK] - 128);
        accumulator[k - 1] = saturate(accumulator[k - 1] + ((sample >= 0) ? step_value : -step_value), 24);
      end
      $display("O1 change %0d at edge %0d: error %0d, shift %0d", change, event_edge, error, shift_value[change]);
      if (error == 0) report_error("O1 stimulus gave no error");

      for (int k = 0; k < TAPS; k++) begin
        read(ADDRESS_COEFFICIENT + k, seen);
        if ($signed(seen) != (accumulator[k] >>> 6))
          report_error($sformatf("O1 c_%0d reads %0d, sign-data rule gives %0d", k + 1, $signed(seen), accumulator[k] >>> 6));
      end
    end

    test_rounding_fills();
  endtask

  // ----------------------------------------------------------------
  // Fills whose exact sum sits next to the rounding boundary
  // ----------------------------------------------------------------
  // Odd segments carry an offset of 1 LSB so that y takes both parities.
  function automatic int pattern_sample(int coarse, int fine);
    return corrected_sample(full_value(coarse, fine, (coarse % 2) * 256, GAIN_RESET));
  endfunction

  // Inverse of an odd number modulo 2^16
  function automatic longint odd_inverse(longint value);
    longint inverse = value & 65535;
    repeat (5) inverse = (inverse * (2 - value * inverse)) & 65535;
    return inverse;
  endfunction

  task automatic test_rounding_fills();
    int        trials = 48;
    int        fixed_tap;
    int        sample [TAPS];
    longint    coefficient [TAPS];
    longint    rest;
    longint    target;
    longint    base;
    longint    candidate;
    longint    sum;
    int        choices;
    longint    expected [longint];
    bit        placed;
    outputs_t  seen;

    write(ADDRESS_ENABLES, 0);
    wait_core(20);
    for (int c = 1; c < 32; c += 2) write(ADDRESS_OFFSET + c, 256);
    program_level(0, 16, 0);
    write(ADDRESS_SEQUENCE, 0);
    write(ADDRESS_LENGTH, 1);
    write(ADDRESS_PERIOD, 64);
    write(ADDRESS_DELAY, 16);
    adc_delay = 16;
    signal_mode = SIGNAL_RANDOM;
    write(ADDRESS_ENABLES, 1);

    for (int trial = 0; trial < trials; trial++) begin
      fixed_tap = trial % TAPS;
      placed = 0;

      // random taps and samples, one tap solved for the boundary
      while (!placed) begin
        rest = 0;
        for (int k = 0; k < TAPS; k++) begin
          pattern_coarse[k] = rng.below(32);
          pattern_fine[k] = rng.below(256);
          if (k == fixed_tap) pattern_coarse[k] |= 1;
          sample[k] = pattern_sample(pattern_coarse[k], pattern_fine[k]);
          coefficient[k] = rng.between(-131072, 131071);
          if (k != fixed_tap) rest += coefficient[k] * sample[k];
        end

        // just below the half for one trial in two, at or just above it otherwise
        target = (trial % 2 == 0) ? 32767 - rng.below(8) : 32768 + rng.below(8);
        base = (((target - rest) & 65535) * odd_inverse(sample[fixed_tap])) & 65535;
        choices = 0;
        for (int high = -2; high < 2; high++) begin
          candidate = base + 65536 * high;
          sum = rest + candidate * sample[fixed_tap];
          if (sum > -(longint'(8000) <<< 16) && sum < (longint'(8000) <<< 16)
              && (choices == 0 || rng.below(2) == 0)) begin
            choices++;
            coefficient[fixed_tap] = candidate;
          end
        end
        placed = (choices != 0);
      end

      sum = 0;
      for (int k = 0; k < TAPS; k++) begin
        write(ADDRESS_COEFFICIENT + k, 32'(coefficient[k]));
        sum += coefficient[k] * sample[k];
      end
      if ((sum & 65535) != target) report_error($sformatf("rounding trial %0d missed its target", trial));

      // the pattern goes out ahead of the next reference conversion
      pattern_armed = 1;
      while (pattern_armed) @(posedge core_clk);
      while (core_edge < pattern_edge + 12) @(posedge core_clk);
      expected[pattern_edge] = round_half_up(sum, 16);
    end
    write(ADDRESS_ENABLES, 0);
    wait_core(40);

    foreach (expected[edge_number]) begin
      seen = dut_out[(edge_number + 11) & RING_MASK];
      if (!seen.fill || $signed(seen.data) != expected[edge_number])
        report_error($sformatf("fill of edge %0d: fill %0d data %0d, rounded sum %0d", edge_number, seen.fill,
                     $signed(seen.data), expected[edge_number]));
    end
    $display("rounding fills checked %0d", expected.size());
  endtask

  // ----------------------------------------------------------------
  // O2: a segment 3 LSB off converges below 0.5 LSB
  // ----------------------------------------------------------------
  task automatic test_o2();
    int        segment = 20;
    bit [31:0] offset;
    bit [31:0] gain;
    real       residual;

    adc.offset_error[segment] = 3.0;
    signal_mode = SIGNAL_NOISE;
    program_level(0, segment, 0);
    program_level(1, segment, 40);
    program_level(2, segment, -40);
    for (int r = 0; r < 3; r++) write(ADDRESS_SEQUENCE + r, r);
    write(ADDRESS_LENGTH, 3);
    write(ADDRESS_PERIOD, 64);
    write(ADDRESS_DELAY, 5);
    adc_delay = 5;
    write(ADDRESS_OFFSET_SHIFT, 6);
    write(ADDRESS_GAIN_SHIFT, 10);
    write(ADDRESS_ENABLES, 5);
    for (int round = 0; round < 4; round++) begin
      wait_core(4000);
      read(ADDRESS_OFFSET + segment, offset);
      read(ADDRESS_GAIN + segment, gain);
      residual = 3.0 - $signed(offset) / 256.0;
      $display("O2 after %0d strobes: offset %0.3f LSB, gain %0.5f, residual %0.3f LSB",
               strobe_edges.size(), $signed(offset) / 256.0, gain / 32768.0, residual);
    end
    if (residual >= 0.5 || residual <= -0.5) report_error("O2 residual not below 0.5 LSB");
    if (gain < 65536 - 128 || gain > 65536 + 128) report_error("O2 gain moved more than 0.5 LSB at the segment ends");

    test_all_segments();
  endtask

  // ----------------------------------------------------------------
  // Write-backs to all 32 segments, offsets read as they change
  // ----------------------------------------------------------------
  // Two levels per segment whose Q4 codes differ in parity, so that the
  // low offset bits take both values in every segment.
  task automatic test_all_segments();
    int        fine_offset;
    int        level;
    int        delay = rng.between(1, 16);
    longint    finish;
    bit [31:0] seen;

    write(ADDRESS_ENABLES, 0);
    wait_core(20);
    adc.randomize_errors(rng, 40.0, 0.02);
    for (int r = 0; r < 64; r++) begin
      fine_offset = rng.between(-80, 80);
      adc_level[r] = 512.0 * (r % 32) - 7936.0 + 2.0 * fine_offset + adc.offset_error[r % 32];
      level = ($rtoi(adc_level[r] * 16.0) & ~1) | (r / 32);
      write(ADDRESS_LEVEL + r, 32'(level));
      write(ADDRESS_SEQUENCE + r, r);
    end
    write(ADDRESS_LENGTH, 64);
    write(ADDRESS_PERIOD, 64);
    write(ADDRESS_DELAY, delay);
    adc_delay = delay;
    write(ADDRESS_OFFSET_SHIFT, 0);
    write(ADDRESS_GAIN_SHIFT, 8);
    write(ADDRESS_ENABLES, 5);

    // one pass of the sequence takes 4096 samples
    for (int pass = 0; pass < 4; pass++) begin
      if (pass == 3) write(ADDRESS_OFFSET_SHIFT, 2);
      finish = core_edge + 64 * 64;
      while (core_edge < finish)
        for (int c = 0; c < 32 && core_edge < finish; c++) read(ADDRESS_OFFSET + c, seen);
    end
    write(ADDRESS_ENABLES, 0);
    wait_core(40);
    for (int c = 0; c < 32; c++) read(ADDRESS_GAIN + c, seen);
    read(ADDRESS_STATUS, seen);
    $display("O2 write-backs over all segments: count %0d", seen[15:0]);
  endtask

  // ----------------------------------------------------------------
  // A write to one term of a segment entry keeps the other
  // ----------------------------------------------------------------
  // Alternating bit patterns of both polarities, so that each held bit
  // is 1 once and 0 once, and the entry ends at its reset values.
  task automatic check_entry_terms();
    bit [31:0] offset_value [3] = '{32'h00015555, 32'hFFFEAAAA, 32'h00000000};
    bit [31:0] gain_value [3] = '{32'h0002AAAA, 32'h00015555, 32'(GAIN_RESET)};
    bit [31:0] seen;

    for (int c = 0; c < 32; c++) begin
      write(ADDRESS_OFFSET + c, offset_value[0]);
      for (int step = 0; step < 2; step++) begin
        write(ADDRESS_GAIN + c, gain_value[step]);
        read(ADDRESS_OFFSET + c, seen);
        if (seen != offset_value[step])
          report_error($sformatf("offset %0d reads 0x%08h after a gain write, written 0x%08h", c, seen, offset_value[step]));
        write(ADDRESS_OFFSET + c, offset_value[step + 1]);
        read(ADDRESS_GAIN + c, seen);
        if (seen != gain_value[step])
          report_error($sformatf("gain %0d reads 0x%08h after an offset write, written 0x%08h", c, seen, gain_value[step]));
      end
      write(ADDRESS_GAIN + c, gain_value[2]);
    end
  endtask

  // ----------------------------------------------------------------
  // O3: a write to the estimated entry at m + 1 to m + 6 cancels it
  // ----------------------------------------------------------------
  task automatic test_o3();
    int        segment = 20;
    int        delay = 4;
    bit        covered [int];
    longint    strobe;
    longint    capture;
    longint    push_edge;
    int        latency = 12;
    int        target;
    int        id;
    int        offset_from_capture;
    bit [31:0] offset_before;
    bit [31:0] gain_before;
    bit [31:0] status_before;
    bit [31:0] offset_after;
    bit [31:0] gain_after;
    bit [31:0] status_after;
    bit [31:0] data;
    bit        to_gain;

    check_entry_terms();

    adc.offset_error[segment] = 2.0;
    adc.gain_error[segment] = 0.003;
    signal_mode = SIGNAL_NOISE;
    program_level(0, segment, 50);
    write(ADDRESS_PERIOD, 512);
    write(ADDRESS_DELAY, delay);
    adc_delay = delay;
    write(ADDRESS_ENABLES, 5);

    for (int attempt = 0; attempt < 160; attempt++) begin
      if (covered.exists(1) && covered.exists(2) && covered.exists(3) && covered.exists(4)
          && covered.exists(5) && covered.exists(6) && covered.exists(0) && covered.exists(7)) break;
      wait_strobe_after(core_edge, strobe);
      wait_core(delay + 8);
      read(ADDRESS_OFFSET + segment, offset_before);
      read(ADDRESS_GAIN + segment, gain_before);
      read(ADDRESS_STATUS, status_before);
      capture = strobe + 512 + delay;
      target = attempt % 10 - 1;
      to_gain = (attempt / 9) % 2;
      push_edge = capture + target - latency + rng.between(-2, 2);
      while (core_edge < push_edge) @(posedge core_clk);
      data = to_gain ? 32'(65536 + rng.between(-900, 900)) : 32'(rng.between(-1500, 1500));
      id = push_request(1, (to_gain ? ADDRESS_GAIN : ADDRESS_OFFSET) + segment, data);
      wait_result(id);
      if (result_edge[id] < 0) continue;
      latency = int'(result_edge[id] - result_push_edge[id]);
      offset_from_capture = int'(result_edge[id] - capture);
      while (core_edge < capture + 12) @(posedge core_clk);
      read(ADDRESS_OFFSET + segment, offset_after);
      read(ADDRESS_GAIN + segment, gain_after);
      read(ADDRESS_STATUS, status_after);
      if (offset_from_capture >= -2 && offset_from_capture <= 8) covered[offset_from_capture] = 1;
      if (offset_from_capture >= 1 && offset_from_capture <= 6) begin
        if ((to_gain ? gain_after : offset_after) != data
            || (to_gain ? offset_after : gain_after) != (to_gain ? offset_before : gain_before)
            || status_after[15:0] != status_before[15:0])
          report_error($sformatf("O3 write at m + %0d: write-back not cancelled (offset 0x%08h gain 0x%08h count %0d)",
                       offset_from_capture, offset_after, gain_after, status_after[15:0]));
      end else if (offset_from_capture >= 7) begin
        if ((to_gain ? gain_after : offset_after) != data || status_after[15:0] != status_before[15:0] + 1)
          report_error($sformatf("O3 write at m + %0d: write-back or write lost", offset_from_capture));
      end else if (status_after[15:0] != status_before[15:0] + 1) begin
        report_error($sformatf("O3 write at m + %0d: write-back missing", offset_from_capture));
      end
    end
    foreach (covered[j]) $display("O3 write executed at m + %0d", j);
    for (int j = 0; j <= 7; j++)
      if (!covered.exists(j)) report_error($sformatf("O3 never placed a write at m + %0d", j));
  endtask

  // ----------------------------------------------------------------
  // L1: a core reset reaches every register, no strobe until enabled
  // ----------------------------------------------------------------
  task automatic test_l1();
    bit [31:0] seen;
    longint    release_edge;
    int        id;
    longint    enable_edge;
    longint    strobe;
    bit        held_write [int];

    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;
    for (int c = 0; c < 32; c++) begin
      write(ADDRESS_OFFSET + c, random_value(ADDRESS_OFFSET + c) | 1);
      write(ADDRESS_GAIN + c, random_value(ADDRESS_GAIN + c) | 1);
    end
    for (int k = 0; k < TAPS; k++) write(ADDRESS_COEFFICIENT + k, 32'(rng.between(1, 20000)));
    for (int r = 5; r < 64; r++) write(ADDRESS_LEVEL + r, 32'(rng.between(1, 100000)));
    for (int r = 5; r < 64; r++) write(ADDRESS_SEQUENCE + r, 32'(rng.between(1, 63)));
    write(ADDRESS_OFFSET_SHIFT, 3);
    write(ADDRESS_GAIN_SHIFT, 9);
    configure_calibration(100, 5, 7, 7);
    write(ADDRESS_LMS_SHIFT, 5);
    traffic = TRAFFIC_WORKLOAD;
    traffic_depth = 2;
    wait_core(1500);
    pulse_reset(1, 0, rng.below(4));
    traffic = TRAFFIC_OFF;
    wait_ready_after_reset();
    drain();
    release_edge = reset_ends[$];

    // a write held through the reset executes after it
    foreach (result_edge[id])
      if (result_edge[id] > release_edge && result_operation[id] == 1) held_write[result_address[id]] = 1;
    for (int address = 0; address <= ADDRESS_STATUS; address++) begin
      if (!address_in_map(address, TAPS) || held_write.exists(address)) continue;
      read(address, seen);
      if (seen != reset_value(address))
        report_error($sformatf("L1 0x%03h reads 0x%08h after a core reset, reset value 0x%08h",
                     address, seen, reset_value(address)));
    end
    if (last_strobe_edge > release_edge) report_error("L1 adc_skip without calibration enabled");

    id = push_request(1, ADDRESS_ENABLES, 1);
    wait_result(id);
    enable_edge = result_edge[id];
    if (last_strobe_edge > release_edge) report_error("L1 adc_skip before calibration was enabled");
    wait_strobe_after(release_edge, strobe);
    if (strobe != enable_edge + 1024)
      report_error($sformatf("L1 first strobe at edge %0d, enable executed at %0d", strobe, enable_edge));
    wait_core(200);
  endtask

  // ----------------------------------------------------------------
  // L2: resets at random fabric phases, valid and ready held high
  // ----------------------------------------------------------------
  task automatic test_l2();
    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;
    configure_calibration(64, 4, 3, 7);
    traffic = TRAFFIC_SAFE;
    traffic_depth = 3;
    receiver_mode = RECEIVER_ALWAYS;
    for (int i = 0; i < 16; i++) begin
      wait_core(rng.between(60, 300));
      @(posedge fab_clk);
      #(0.001 * rng.below(2500));
      pulse_reset(i % 2 == 0, i % 2 == 1, rng.below(3));
      wait_ready_after_reset();
    end
    traffic = TRAFFIC_OFF;
  endtask

  // ----------------------------------------------------------------
  // L3: a minimum core reset in each flight cycle of a delay-16 strobe
  // ----------------------------------------------------------------
  task automatic test_l3();
    longint strobe;
    longint target;

    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;
    for (int j = 0; j < 16; j++) begin
      program_level(0, 16 + (j % 4), 90);
      write(ADDRESS_PERIOD, 64);
      write(ADDRESS_DELAY, 16);
      adc_delay = 16;
      write(ADDRESS_ENABLES, 5);
      wait_strobe_after(core_edge, strobe);
      target = strobe + 64 + j;
      while (core_edge < target) @(posedge core_clk);
      #(0.3 * core_period);
      pulse_reset(1, 0, 0);
      wait_ready_after_reset();
      if (last_strobe_edge != strobe + 64)
        report_error($sformatf("L3 expected strobe at edge %0d, last seen %0d", strobe + 64, last_strobe_edge));
      wait_core(40);
    end
  endtask

  // ----------------------------------------------------------------
  // mixed: random traffic, signals, receivers and core resets
  // ----------------------------------------------------------------
  task automatic test_mixed();
    adc.randomize_errors(rng, 4.0, 0.004);
    for (int round = 0; round < 6; round++) begin
      signal_mode = rng.below(2) ? SIGNAL_NOISE : SIGNAL_RANDOM;
      configure_calibration(rng.between(64, 200), rng.between(1, 8), rng.between(1, 16), 1 + rng.below(7));
      write(ADDRESS_LMS_SHIFT, rng.below(16));
      write(ADDRESS_OFFSET_SHIFT, rng.below(16));
      write(ADDRESS_GAIN_SHIFT, rng.below(16));
      receiver_mode = rng.below(4);
      driver_gap_percent = rng.below(2) ? 0 : 40;
      traffic = TRAFFIC_ALL;
      traffic_depth = 2;
      extreme_values = (round >= 3);
      wait_core(rng.between(1500, 3000));
      if (round % 2 == 1) pulse_reset(1, 0, rng.below(3));
      traffic = TRAFFIC_OFF;
      wait_ready_after_reset();
      drain();
    end
  endtask

  // ----------------------------------------------------------------
  // testmode: reset pins act directly, with the synchronizers bypassed
  // ----------------------------------------------------------------
  task automatic test_testmode();
    adc.randomize_errors(rng, 3.0, 0.003);
    signal_mode = SIGNAL_NOISE;
    for (int round = 0; round < 3; round++) begin
      configure_calibration(64, 8, rng.between(1, 16), 7);
      traffic = TRAFFIC_WORKLOAD;
      wait_core(3000);
      traffic = TRAFFIC_OFF;
      drain();
      wait_core(20);
      pulse_reset(round != 1, round != 0, rng.below(3));
      wait_ready_after_reset();
    end
  endtask

// ------------------------------------------------------------------
// fill_error.sv  Fill error of the adapted predictor, by model
// ------------------------------------------------------------------

module fill_error;
  import ortalis_model_pkg::*;
  import adc_stimulus_pkg::*;

  localparam int  TAPS = ortalis_pkg::TAPS;

  // ----------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------
  localparam real SIGNAL_RMS       = 1200.0;
  localparam int  FILTER_LENGTH    = 255;
  localparam int  SOLVE_SAMPLES    = 400000;
  localparam int  PHASE_SAMPLES    = 1000000;
  localparam int  WINDOW_SAMPLES   = 400000;
  localparam real COEFFICIENT_HIGH = 2.0 - 1.0 / 65536.0;

  int shift_schedule [3] = '{0, 4, 8};

  ortalis_model #(TAPS) model;
  subranging_adc        adc;
  config_access_t       none = '{default: 0};
  real                  correlation [TAPS + 1][TAPS + 1];

  // ----------------------------------------------------------------
  // Least squares with the coefficients held to the Q2.16 range
  // ----------------------------------------------------------------
  function automatic real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // Solves the normal equations over the free coefficients, with the
  // others at their bounds (0 free, -1 low, +1 high).
  function automatic void solve_free(int bound [TAPS], ref real solution [TAPS]);
    real matrix [TAPS][TAPS + 1];
    int  index [TAPS];
    int  count = 0;
    real pivot;
    real factor;
    real swap;

    for (int k = 0; k < TAPS; k++) begin
      if (bound[k] < 0) solution[k] = -2.0;
      if (bound[k] > 0) solution[k] = COEFFICIENT_HIGH;
      if (bound[k] == 0) begin
        index[count] = k;
        count++;
      end
    end
    for (int i = 0; i < count; i++) begin
      matrix[i][count] = correlation[0][index[i] + 1];
      for (int k = 0; k < TAPS; k++)
        if (bound[k] != 0) matrix[i][count] -= correlation[index[i] + 1][k + 1] * solution[k];
      for (int j = 0; j < count; j++) matrix[i][j] = correlation[index[i] + 1][index[j] + 1];
    end

    // Gaussian elimination with partial pivoting
    for (int column = 0; column < count; column++) begin
      int best = column;
      for (int row = column + 1; row < count; row++)
        if (magnitude(matrix[row][column]) > magnitude(matrix[best][column])) best = row;
      for (int j = 0; j <= count; j++) begin
        swap = matrix[column][j];
        matrix[column][j] = matrix[best][j];
        matrix[best][j] = swap;
      end
      pivot = matrix[column][column];
      for (int row = 0; row < count; row++) begin
        if (row == column) continue;
        factor = matrix[row][column] / pivot;
        for (int j = column; j <= count; j++) matrix[row][j] -= factor * matrix[column][j];
      end
    end
    for (int i = 0; i < count; i++) solution[index[i]] = matrix[i][count] / matrix[i][i];
  endfunction

  // Active-set search for the bounded least-squares predictor
  function automatic void solve_bounded(output real solution [TAPS], output real unbounded_gain);
    int  bound [TAPS];
    real gradient;
    real worst;
    int  worst_index;
    int  worst_bound;
    real residual;

    foreach (bound[k]) bound[k] = 0;
    solve_free(bound, solution);
    residual = correlation[0][0];
    for (int k = 0; k < TAPS; k++) residual -= solution[k] * correlation[0][k + 1];
    unbounded_gain = 10.0 * $log10(correlation[0][0] / residual);

    for (int iteration = 0; iteration < 200; iteration++) begin
      worst = 0.0;
      worst_index = -1;
      for (int k = 0; k < TAPS; k++) begin
        if (bound[k] == 0 && solution[k] < -2.0 && -2.0 - solution[k] > worst) begin
          worst = -2.0 - solution[k];
          worst_index = k;
          worst_bound = -1;
        end
        if (bound[k] == 0 && solution[k] > COEFFICIENT_HIGH && solution[k] - COEFFICIENT_HIGH > worst) begin
          worst = solution[k] - COEFFICIENT_HIGH;
          worst_index = k;
          worst_bound = 1;
        end
      end
      if (worst_index < 0) begin
        for (int k = 0; k < TAPS; k++) begin
          gradient = -correlation[0][k + 1];
          for (int j = 0; j < TAPS; j++) gradient += correlation[k + 1][j + 1] * solution[j];
          if (bound[k] < 0 && -gradient > worst) begin
            worst = -gradient;
            worst_index = k;
          end
          if (bound[k] > 0 && gradient > worst) begin
            worst = gradient;
            worst_index = k;
          end
        end
        if (worst_index < 0) return;
        worst_bound = 0;
      end
      bound[worst_index] = worst_bound;
      solve_free(bound, solution);
    end
  endfunction

  // ----------------------------------------------------------------
  // Model runs
  // ----------------------------------------------------------------
  task automatic configure(int address, int data);
    config_access_t access = '{write: 1, address: address, data: data};
    bit [31:0]      read_data;
    model.step(16, 128, 0, 1, access, read_data);
  endtask

  task automatic run_samples(band_noise source, int count, output real gain, output real error_rms,
                             output real signal_rms);
    int        coarse;
    int        fine;
    bit [31:0] read_data;
    sample_t   record;
    real       error_energy = 0.0;
    real       signal_energy = 0.0;
    for (int n = 0; n < count; n++) begin
      adc.convert(source.next(), coarse, fine);
      model.step(coarse, fine, 0, 0, none, read_data);
      record = model.sample_record(model.current_edge - 2);
      error_energy += real'(record.error) * real'(record.error);
      signal_energy += real'(record.sample) * real'(record.sample);
    end
    error_rms = $sqrt(error_energy / count);
    signal_rms = $sqrt(signal_energy / count);
    gain = 20.0 * $log10(signal_rms / error_rms);
  endtask

  task automatic measure_band(string name, real rate, real low, real high, int seed);
    band_noise source = new(rate, low, high, FILTER_LENGTH, SIGNAL_RMS, seed);
    real       history [TAPS + 1];
    real       sample;
    real       start [TAPS];
    real       unbounded_gain;
    real       bounded_residual;
    real       gain;
    real       first_gain;
    real       error_rms;
    real       signal_rms;
    int        coarse;
    int        fine;
    bit [31:0] read_data;
    string     text = "";

    // correlation of the corrected samples
    foreach (correlation[i, j]) correlation[i][j] = 0.0;
    foreach (history[i]) history[i] = 0.0;
    for (int n = 0; n < SOLVE_SAMPLES; n++) begin
      adc.convert(source.next(), coarse, fine);
      sample = corrected_sample(full_value(coarse, fine, 0, GAIN_RESET));
      for (int i = TAPS; i > 0; i--) history[i] = history[i - 1];
      history[0] = sample;
      if (n >= TAPS)
        for (int i = 0; i <= TAPS; i++)
          for (int j = 0; j <= TAPS; j++) correlation[i][j] += history[i] * history[j];
    end
    solve_bounded(start, unbounded_gain);
    bounded_residual = correlation[0][0];
    for (int k = 0; k < TAPS; k++) begin
      bounded_residual -= 2.0 * start[k] * correlation[0][k + 1];
      for (int j = 0; j < TAPS; j++) bounded_residual += start[k] * start[j] * correlation[k + 1][j + 1];
    end

    // LMS from the bounded least-squares start, coarse to fine step
    model = new();
    repeat (4) model.step(16, 128, 1, 0, none, read_data);
    for (int k = 0; k < TAPS; k++)
      configure(ADDRESS_COEFFICIENT + k, $rtoi($floor(start[k] * 65536.0 + 0.5)));
    configure(ADDRESS_ENABLES, 2);
    foreach (shift_schedule[i]) begin
      configure(ADDRESS_LMS_SHIFT, shift_schedule[i]);
      run_samples(source, PHASE_SAMPLES, gain, error_rms, signal_rms);
    end
    run_samples(source, WINDOW_SAMPLES, first_gain, error_rms, signal_rms);
    run_samples(source, WINDOW_SAMPLES, gain, error_rms, signal_rms);

    for (int k = 0; k < TAPS; k++) text = {text, $sformatf(" %0.3f", model.coefficient(k) / 65536.0)};
    $display("%s", name);
    $display("  signal                 %8.1f LSB rms", signal_rms);
    $display("  fill error, LMS s = 8  %8.1f LSB rms", error_rms);
    $display("  prediction gain        %8.2f dB (previous window %0.2f dB)", gain, first_gain);
    $display("  bounded least squares  %8.2f dB", 10.0 * $log10(correlation[0][0] / bounded_residual));
    $display("  unbounded optimum      %8.2f dB", unbounded_gain);
    $display("  coefficients          %s", text);
  endtask

  initial begin
    adc = new();
    measure_band("1125 MS/s, 5 to 204 MHz", 1125.0, 5.0, 204.0, 11);
    measure_band("183 MS/s, 5 to 42 MHz", 183.0, 5.0, 42.0, 12);
    $finish;
  end

endmodule

// ------------------------------------------------------------------
// adc_stimulus_pkg.sv  Band-limited noise and subranging ADC codes
// ------------------------------------------------------------------

package adc_stimulus_pkg;

  // ----------------------------------------------------------------
  // Random numbers, independent of the simulator's own generator
  // ----------------------------------------------------------------
  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function real gaussian();
      real u1 = uniform();
      real u2 = uniform();
      if (u1 < 1.0e-300) u1 = 1.0e-300;
      return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979 * u2);
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Gaussian noise through a windowed-sinc band-pass filter
  // ----------------------------------------------------------------
  class band_noise;
    real          taps [];
    real          line [];
    int           head;
    real          scale;
    random_source source;

    // Band edges in MHz at the given sample rate; rms in output LSB
    function new(real rate, real low, real high, int length, real rms, int seed);
      real centre;
      real energy;
      real window;
      real x;
      source = new(seed);
      taps = new[length];
      line = new[length];
      centre = (length - 1) / 2.0;
      energy = 0.0;
      for (int n = 0; n < length; n++) begin
        x = n - centre;
        window = 0.42 - 0.5 * $cos(2.0 * 3.14159265358979 * n / (length - 1))
                      + 0.08 * $cos(4.0 * 3.14159265358979 * n / (length - 1));
        taps[n] = window * (lowpass(high / rate, x) - lowpass(low / rate, x));
        energy += taps[n] * taps[n];
        line[n] = 0.0;
      end
      scale = rms / $sqrt(energy);
      head = 0;
      for (int n = 0; n < length; n++) void'(next());
    endfunction

    static function real lowpass(real cutoff, real x);
      if (x == 0.0) return 2.0 * cutoff;
      return $sin(2.0 * 3.14159265358979 * cutoff * x) / (3.14159265358979 * x);
    endfunction

    function real next();
      real sum = 0.0;
      int  index;
      line[head] = source.gaussian();
      index = head;
      for (int n = 0; n < taps.size(); n++) begin
        sum += taps[n] * line[index];
        index = (index == 0) ? taps.size() - 1 : index - 1;
      end
      head = (head + 1 == taps.size()) ? 0 : head + 1;
      return sum * scale;
    endfunction
  endclass

  // ----------------------------------------------------------------
  // Two-step converter with a per-segment offset and gain error
  // ----------------------------------------------------------------
  class subranging_adc;
    real offset_error [32];
    real gain_error [32];

    function new();
      for (int c = 0; c < 32; c++) begin
        offset_error[c] = 0.0;
        gain_error[c] = 0.0;
      end
    endfunction

    function void randomize_errors(random_source source, real offset_span, real gain_span);
      for (int c = 0; c < 32; c++) begin
        offset_error[c] = offset_span * (2.0 * source.uniform() - 1.0);
        gain_error[c] = gain_span * (2.0 * source.uniform() - 1.0);
      end
    endfunction

    // Analog input in output LSB to coarse and fine codes
    function void convert(real analog, output int coarse, output int fine);
      real residue;
      coarse = $rtoi($floor((analog + 8192.0) / 512.0));
      if (coarse < 0) coarse = 0;
      if (coarse > 31) coarse = 31;
      residue = analog - (512.0 * coarse - 7936.0) - offset_error[coarse];
      fine = $rtoi($floor(residue / (2.0 * (1.0 + gain_error[coarse])) + 0.5)) + 128;
      if (fine < 0) fine = 0;
      if (fine > 255) fine = 255;
    endfunction
  endclass

endpackage

// ------------------------------------------------------------------
// ortalis_model.sv  Bit-exact cycle model of the sample path
// ------------------------------------------------------------------

package ortalis_model_pkg;

  // ----------------------------------------------------------------
  // Address map
  // ----------------------------------------------------------------
  localparam int ADDRESS_OFFSET      = 'h000;
  localparam int ADDRESS_GAIN        = 'h020;
  localparam int ADDRESS_COEFFICIENT = 'h040;
  localparam int ADDRESS_LEVEL       = 'h080;
  localparam int ADDRESS_SEQUENCE    = 'h0C0;
  localparam int ADDRESS_ENABLES     = 'h100;
  localparam int ADDRESS_PERIOD      = 'h101;
  localparam int ADDRESS_LENGTH      = 'h102;
  localparam int ADDRESS_DELAY       = 'h103;
  localparam int ADDRESS_LMS_SHIFT   = 'h104;
  localparam int ADDRESS_OFFSET_SHIFT= 'h105;
  localparam int ADDRESS_GAIN_SHIFT  = 'h106;
  localparam int ADDRESS_STATUS      = 'h107;

  localparam int GAIN_RESET   = 65536;
  localparam int PERIOD_RESET = 1024;

  typedef struct {
    bit          write;
    int          address;
    bit [31:0]   data;
  } config_access_t;

  // ----------------------------------------------------------------
  // Rounding and saturation
  // ----------------------------------------------------------------
  function automatic longint saturate(longint value, int width);
    longint high = (longint'(1) <<< (width - 1)) - 1;
    longint low  = -(longint'(1) <<< (width - 1));
    if (value > high) return high;
    if (value < low)  return low;
    return value;
  endfunction

  function automatic longint saturate_unsigned(longint value, int width);
    longint high = (longint'(1) <<< width) - 1;
    if (value > high) return high;
    if (value < 0)    return 0;
    return value;
  endfunction

  function automatic longint round_half_up(longint value, int fraction);
    return (value + (longint'(1) <<< (fraction - 1))) >>> fraction;
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint mask = (longint'(1) <<< width) - 1;
    longint field = value & mask;
    if (field[width - 1]) return field - (longint'(1) <<< width);
    return field;
  endfunction

  // ----------------------------------------------------------------
  // Unit formulas
  // ----------------------------------------------------------------
  function automatic longint full_value(int coarse, int fine, longint offset, longint gain);
    longint centre = 512 * coarse - 7936;
    return centre * (longint'(1) <<< 15) + offset * 128 + gain * (fine - 128);
  endfunction

  function automatic int corrected_sample(longint full);
    return int'(saturate(round_half_up(full, 15), 14));
  endfunction

  function automatic int sign_of(int sample);
    return (sample >= 0) ? 1 : -1;
  endfunction

  // ----------------------------------------------------------------
  // Register widths and write checks
  // ----------------------------------------------------------------
  function automatic bit address_in_map(int address, int taps);
    if (address < ADDRESS_COEFFICIENT)                 return 1;
    if (address < ADDRESS_COEFFICIENT + taps)          return 1;
    if (address >= ADDRESS_LEVEL && address <= 'h107)  return 1;
    return 0;
  endfunction

  function automatic int register_width(int address);
    if (address < ADDRESS_LEVEL)     return 18;
    if (address < ADDRESS_SEQUENCE)  return 18;
    if (address < ADDRESS_ENABLES)   return 6;
    case (address)
      ADDRESS_ENABLES:      return 3;
      ADDRESS_PERIOD:       return 11;
      ADDRESS_LENGTH:       return 7;
      ADDRESS_DELAY:        return 5;
      ADDRESS_STATUS:       return 17;
      default:              return 4;
    endcase
  endfunction

  function automatic bit register_signed(int address);
    if (address < ADDRESS_GAIN)       return 1;
    if (address < ADDRESS_COEFFICIENT) return 0;
    if (address < ADDRESS_SEQUENCE)   return 1;
    return 0;
  endfunction

  // The whole refusal rule of a request, from its header and data
  function automatic bit request_refused(int operation, int address, bit [31:0] data, int taps);
    int width;
    longint value;
    if (operation > 1) return 1;
    if (!address_in_map(address, taps)) return 1;
    if (operation == 0) return 0;
    if (address == ADDRESS_STATUS) return 1;
    width = register_width(address);
    if (register_signed(address)) begin
      value = longint'(signed'(data));
      if (value != sign_extend(value, width)) return 1;
    end else begin
      value = longint'(data);
      if ((value >> width) != 0) return 1;
    end
    case (address)
      ADDRESS_PERIOD: if (value < 64 || value > 1024) return 1;
      ADDRESS_LENGTH: if (value < 1 || value > 64)    return 1;
      ADDRESS_DELAY:  if (value < 1 || value > 16)    return 1;
      default: ;
    endcase
    return 0;
  endfunction

  // ----------------------------------------------------------------
  // Cycle model
  // ----------------------------------------------------------------
  typedef struct {
    bit      valid;
    bit      reference;
    int      index;
    int      delay;
    int      coarse;
    int      fine;
    longint  full;
    int      sample;
    longint  offset;
    longint  gain;
    int      prediction;
    int      error;
    int      lms_shift;
    longint  level;
    int      offset_shift;
    int      gain_shift;
    bit      cancel;
  } sample_t;

  class ortalis_model #(int TAPS = 10);

    // configuration registers
    longint  offset [32];
    longint  gain [32];
    longint  accumulator [TAPS];
    longint  level [64];
    int      reference_sequence [64];
    int      enables;
    int      period;
    int      length;
    int      delay;
    int      lms_shift;
    int      offset_shift;
    int      gain_shift;
    int      writeback_count;

    // scheduler and strobe in flight
    int      counter;
    int      pointer;
    bit      skip;
    int      reference_select;
    bit      flight;
    longint  flight_capture;
    int      flight_index;
    int      flight_delay;

    // sample pipeline, indexed by capture edge
    sample_t history [64];
    int      invalid_left;
    longint  current_edge;

    // outputs after the current edge
    bit      out_valid;
    bit      out_fill;
    int      out_data;

    // alternative value of a register after an access of unknown outcome
    bit      uncertain [int];
    bit [31:0] uncertain_value [int];

    function new();
      current_edge = 0;
      reset_state();
    endfunction

    function void reset_state();
      for (int c = 0; c < 32; c++) begin
        offset[c] = 0;
        gain[c] = GAIN_RESET;
      end
      for (int k = 0; k < TAPS; k++) accumulator[k] = 0;
      for (int r = 0; r < 64; r++) begin
        level[r] = 0;
        reference_sequence[r] = 0;
      end
      enables = 0;
      period = PERIOD_RESET;
      length = 1;
      delay = 1;
      lms_shift = 8;
      offset_shift = 4;
      gain_shift = 8;
      writeback_count = 0;
      counter = 0;
      pointer = 0;
      skip = 0;
      reference_select = 0;
      flight = 0;
      flight_capture = 0;
      flight_index = 0;
      flight_delay = 0;
      for (int i = 0; i < 64; i++) history[i] = '{default: 0};
      invalid_left = 16;
      out_valid = 0;
      out_fill = 0;
      out_data = 0;
      uncertain.delete();
      uncertain_value.delete();
    endfunction

    function automatic int slot(longint edge_number);
      return int'(edge_number & 63);
    endfunction

    function automatic int coefficient(int k);
      return int'(accumulator[k] >>> 6);
    endfunction

    // Register contents, right-aligned and sign-extended
    function bit [31:0] read_register(int address);
      longint value;
      if (address < ADDRESS_GAIN)              value = offset[address];
      else if (address < ADDRESS_COEFFICIENT)  value = gain[address - ADDRESS_GAIN];
      else if (address < ADDRESS_LEVEL)        value = accumulator[address - ADDRESS_COEFFICIENT] >>> 6;
      else if (address < ADDRESS_SEQUENCE)     value = level[address - ADDRESS_LEVEL];
      else if (address < ADDRESS_ENABLES)      value = reference_sequence[address - ADDRESS_SEQUENCE];
      else case (address)
        ADDRESS_ENABLES:       value = enables;
        ADDRESS_PERIOD:        value = period;
        ADDRESS_LENGTH:        value = length;
        ADDRESS_DELAY:         value = delay;
        ADDRESS_LMS_SHIFT:     value = lms_shift;
        ADDRESS_OFFSET_SHIFT:  value = offset_shift;
        ADDRESS_GAIN_SHIFT:    value = gain_shift;
        ADDRESS_STATUS:        value = writeback_count + (longint'(flight) <<< 16);
        default:               value = 0;
      endcase
      return value[31:0];
    endfunction

    function void write_register(int address, bit [31:0] data);
      longint value = longint'(signed'(data));
      if (address < ADDRESS_GAIN)              offset[address] = sign_extend(value, 18);
      else if (address < ADDRESS_COEFFICIENT)  gain[address - ADDRESS_GAIN] = value & 'h3FFFF;
      else if (address < ADDRESS_LEVEL)        accumulator[address - ADDRESS_COEFFICIENT] = sign_extend(value, 18) * 64;
      else if (address < ADDRESS_SEQUENCE)     level[address - ADDRESS_LEVEL] = sign_extend(value, 18);
      else if (address < ADDRESS_ENABLES)      reference_sequence[address - ADDRESS_SEQUENCE] = int'(value & 63);
      else case (address)
        ADDRESS_ENABLES:       enables = int'(value & 7);
        ADDRESS_PERIOD:        period = int'(value & 'h7FF);
        ADDRESS_LENGTH:        length = int'(value & 'h7F);
        ADDRESS_DELAY:         delay = int'(value & 'h1F);
        ADDRESS_LMS_SHIFT:     lms_shift = int'(value & 15);
        ADDRESS_OFFSET_SHIFT:  offset_shift = int'(value & 15);
        ADDRESS_GAIN_SHIFT:    gain_shift = int'(value & 15);
        default: ;
      endcase
      if (uncertain.exists(address)) begin
        uncertain.delete(address);
        uncertain_value.delete(address);
      end
    endfunction

    // A write that may or may not have executed: the register holds the
    // current value or the given one until a read settles it.
    function void write_uncertain(int address, bit [31:0] data);
      uncertain[address] = 1;
      uncertain_value[address] = data;
    endfunction

    // Check of read data against the contents read at the edge; an
    // uncertain register takes the value seen
    function bit read_matches(int address, bit [31:0] seen, bit [31:0] expected);
      bit match = (seen == expected);
      if (uncertain.exists(address)) begin
        if (!match && seen == uncertain_value[address]) begin
          match = 1;
          write_register(address, seen);
        end
        uncertain.delete(address);
        uncertain_value.delete(address);
      end
      return match;
    endfunction

    // --------------------------------------------------------------
    // One core edge: the raw sample it captures, whether the core is
    // in reset at it, and the configuration access executing at it
    // --------------------------------------------------------------
    function void step(int coarse, int fine, bit in_reset,
                       bit has_access, config_access_t access,
                       output bit [31:0] read_data);
      longint  edge_number;
      sample_t captured;
      int      segment;
      int      p;
      int      m;
      bit      update;
      longint  step_value;
      longint  sum;
      longint  reference_error;

      current_edge = current_edge + 1;
      edge_number = current_edge;
      read_data = 0;

      // reset edge
      if (in_reset) begin
        reset_state();
        captured = '{default: 0};
        captured.coarse = coarse;
        captured.fine = fine;
        history[slot(edge_number)] = captured;
        return;
      end

      // read sees the contents after the previous edge
      if (has_access && !access.write)
        read_data = read_register(access.address);

      // write-back cancel by a write to the same segment
      if (has_access && access.write && access.address < ADDRESS_COEFFICIENT) begin
        segment = access.address & 31;
        for (int j = 1; j <= 6; j++) begin
          m = slot(edge_number - j);
          if (history[m].reference && history[m].coarse == segment)
            history[m].cancel = 1;
        end
      end

      // input register
      captured = '{default: 0};
      captured.coarse = coarse;
      captured.fine = fine;
      captured.valid = (invalid_left == 0);
      if (invalid_left > 0) invalid_left--;
      if (flight && flight_capture == edge_number) begin
        captured.reference = 1;
        captured.index = flight_index;
        captured.delay = flight_delay;
        flight = 0;
      end

      // skip scheduler
      if (!enables[0]) begin
        counter = 0;
        skip = 0;
      end else if (counter >= period - 1) begin
        counter = 0;
        skip = 1;
        reference_select = reference_sequence[pointer];
        pointer = (pointer + 1 >= length) ? 0 : pointer + 1;
        flight = 1;
        flight_capture = edge_number + delay;
        flight_index = reference_select;
        flight_delay = delay;
      end else begin
        counter++;
        skip = 0;
      end

      // registers read at this edge for earlier samples
      history[slot(edge_number - 12)].lms_shift = lms_shift;
      m = slot(edge_number - 4);
      history[m].level = level[history[m].index];
      m = slot(edge_number - 5);
      history[m].offset_shift = offset_shift;
      history[m].gain_shift = gain_shift;

      // output register
      m = slot(edge_number - 11);
      out_valid = history[m].valid;
      out_fill = history[m].valid && history[m].reference;
      if (!history[m].valid)           out_data = 0;
      else if (history[m].reference)   out_data = history[m].prediction;
      else                             out_data = history[m].sample;

      // coefficient update, with the adaptation enable read at p + 14
      update = enables[1];
      for (int k = 0; k <= TAPS; k++) begin
        m = slot(edge_number - 14 - k);
        if (!history[m].valid || history[m].reference) update = 0;
      end
      if (update) begin
        p = slot(edge_number - 14);
        step_value = longint'(history[p].error) >>> history[p].lms_shift;
        for (int k = 1; k <= TAPS; k++) begin
          m = slot(edge_number - 14 - k);
          accumulator[k - 1] = saturate(accumulator[k - 1] + sign_of(history[m].sample) * step_value, 24);
        end
      end

      // estimator write-back
      m = slot(edge_number - 6);
      if (history[m].valid && history[m].reference && enables[2] && !history[m].cancel) begin
        reference_error = history[m].level * 2048 - history[m].full;
        segment = history[m].coarse;
        offset[segment] = saturate(history[m].offset + (reference_error >>> (7 + history[m].offset_shift)), 18);
        if (history[m].fine > 128)
          gain[segment] = saturate_unsigned(history[m].gain + (reference_error >>> history[m].gain_shift), 18);
        else if (history[m].fine < 128)
          gain[segment] = saturate_unsigned(history[m].gain - (reference_error >>> history[m].gain_shift), 18);
        else
          gain[segment] = history[m].gain;
        writeback_count = (writeback_count + 1) & 'hFFFF;
      end

      // configuration write wins over the sample path
      if (has_access && access.write)
        write_register(access.address, access.data);

      // segment correction with the tables after this edge
      captured.offset = offset[coarse];
      captured.gain = gain[coarse];
      captured.full = full_value(coarse, fine, captured.offset, captured.gain);
      captured.sample = corrected_sample(captured.full);
      history[slot(edge_number)] = captured;

      // prediction with the accumulators after this edge
      p = slot(edge_number - 2);
      sum = 0;
      for (int k = 1; k <= TAPS; k++)
        sum += longint'(coefficient(k - 1)) * history[slot(edge_number - 2 - k)].sample;
      history[p].prediction = int'(saturate(round_half_up(sum, 16), 14));
      history[p].error = history[p].sample - history[p].prediction;
    endfunction

    // --------------------------------------------------------------
    // Views of the history
    // --------------------------------------------------------------
    function sample_t sample_record(longint edge_number);
      return history[slot(edge_number)];
    endfunction

  endclass

endpackage

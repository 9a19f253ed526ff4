// ------------------------------------------------------------------
// ortalis_estimate.sv  Level table and segment term estimator
// ------------------------------------------------------------------
module ortalis_estimate
    import ortalis_pkg::*;
(
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        estimation_enable,
    input  logic [3:0]  offset_shift,
    input  logic [3:0]  gain_shift,
    input  logic [5:0]  reference_index,
    input  logic [30:0] full_value,
    input  logic        sum_valid,
    input  logic        sum_reference,
    input  logic        sum_written,
    input  logic [4:0]  sum_segment,
    input  logic [17:0] sum_offset,
    input  logic [17:0] sum_gain,
    input  logic        sum_above,
    input  logic        sum_below,
    input  logic        access_write,
    input  logic [8:0]  access_address,
    input  logic [31:0] access_data,
    output logic        write_back_enable,
    output logic [4:0]  write_back_segment,
    output logic [17:0] write_back_offset,
    output logic [17:0] write_back_gain,
    output logic [15:0] write_back_count,
    output logic [31:0] read_value
);

    // ----------------------------------------------------------------
    // Level table
    // ----------------------------------------------------------------
    logic [63:0][17:0] level_table;
    logic [63:0][17:0] level_access;
    logic              segment_write;

    assign segment_write = access_write & (access_address[8:6] == REGION_SEGMENT);

    for (genvar r = 0; r < 64; r++) begin : g_entry
        logic        entry_select;
        logic        entry_write;
        logic        entry_enable;
        logic        entry_clock;
        logic [17:0] level_entry;

        // The address is staged a cycle before the strobe
        always_ff @(posedge core_clk) begin
            entry_select <= (access_address[8:6] == REGION_LEVEL) & (access_address[5:0] == 6'(r));
        end

        assign entry_write  = access_write & entry_select;
        assign entry_enable = reset | entry_write;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            if (reset) begin
                level_entry <= '0;
            end else begin
                level_entry <= access_data[17:0];
            end
        end

        assign level_table[r]  = level_entry;
        assign level_access[r] = entry_select ? level_entry : 18'd0;
    end

    // ----------------------------------------------------------------
    // Level read, m + 4
    // ----------------------------------------------------------------
    // The reference index stays in place until the next reference
    // conversion, at least 49 samples later, so it is read here directly.
    logic [17:0] selected_level;
    logic [17:0] level_read;
    logic [30:0] level_value;
    logic [4:0]  level_segment;
    logic [17:0] level_offset;
    logic [17:0] level_gain;
    logic        level_above;
    logic        level_below;
    logic        level_active;
    logic        level_written;

    assign selected_level = level_table[reference_index];

    always_ff @(posedge core_clk) begin
        level_read    <= selected_level;
        level_value   <= full_value;
        level_segment <= sum_segment;
        level_offset  <= sum_offset;
        level_gain    <= sum_gain;
        level_above   <= sum_above;
        level_below   <= sum_below;
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            level_active  <= 1'b0;
            level_written <= 1'b0;
        end else begin
            level_active  <= sum_valid & sum_reference;
            level_written <= sum_written | (segment_write & (access_address[4:0] == sum_segment));
        end
    end

    // ----------------------------------------------------------------
    // Reference error and steps, m + 5
    // ----------------------------------------------------------------
    // full_value holds v + 2^14, so the error is L * 2^11 + ~full_value
    // + 2^14 + 1, summed as three rows. The gain step is inverted here for
    // a negative d, and the +1 that completes the negation is added at
    // m + 6 as a carry.
    localparam logic [31:0] ERROR_CONSTANT = 32'h0000_4001;

    logic [31:0]        level_row;
    logic [31:0]        value_row;
    logic [31:0]        error_sum;
    logic [31:0]        error_majority;
    logic signed [31:0] reference_error;
    logic signed [24:0] scaled_error;
    logic signed [31:0] gain_shifted;
    logic signed [24:0] offset_step;
    logic [31:0]        gain_step;
    logic               gain_carry;
    logic [4:0]         step_segment;
    logic [17:0]        step_offset;
    logic [17:0]        step_gain;
    logic               step_active;
    logic               step_written;

    assign level_row       = {{3{level_read[17]}}, level_read, 11'd0};
    assign value_row       = ~{level_value[30], level_value};
    assign error_sum       = level_row ^ value_row ^ ERROR_CONSTANT;
    assign error_majority  = (level_row & value_row) | (level_row & ERROR_CONSTANT) | (value_row & ERROR_CONSTANT);
    assign reference_error = error_sum + (error_majority << 1);
    assign scaled_error    = reference_error[31:7];
    assign gain_shifted    = reference_error >>> gain_shift;

    always_ff @(posedge core_clk) begin
        offset_step  <= scaled_error >>> offset_shift;
        gain_carry   <= level_below;
        step_segment <= level_segment;
        step_offset  <= level_offset;
        step_gain    <= level_gain;
        if (level_below) begin
            gain_step <= ~gain_shifted;
        end else if (level_above) begin
            gain_step <= gain_shifted;
        end else begin
            gain_step <= '0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            step_active  <= 1'b0;
            step_written <= 1'b0;
        end else begin
            step_active  <= level_active;
            step_written <= level_written | (segment_write & (access_address[4:0] == level_segment));
        end
    end

    // ----------------------------------------------------------------
    // Write-back, m + 6
    // ----------------------------------------------------------------
    // A step beyond the short adders saturates the result whatever the
    // stored term, so only the low bits are added.
    logic               offset_large;
    logic signed [20:0] offset_total;
    logic               gain_large;
    logic signed [21:0] gain_total;

    assign offset_large = (offset_step[24:19] != {6{offset_step[19]}});
    assign offset_total = 21'(signed'(step_offset)) + 21'(signed'(offset_step[19:0]));

    always_comb begin
        if (offset_large) begin
            write_back_offset = {offset_step[24], {17{~offset_step[24]}}};
        end else if (offset_total[20:17] != {4{offset_total[20]}}) begin
            write_back_offset = {offset_total[20], {17{~offset_total[20]}}};
        end else begin
            write_back_offset = offset_total[17:0];
        end
    end

    assign gain_large = (gain_step[31:20] != {12{gain_step[20]}});
    assign gain_total = {4'd0, step_gain} + 22'(signed'(gain_step[20:0])) + 22'(gain_carry);

    always_comb begin
        if (gain_large) begin
            write_back_gain = {18{~gain_step[31]}};
        end else if (gain_total[21]) begin
            write_back_gain = '0;
        end else if (gain_total[20:18] != 3'd0) begin
            write_back_gain = '1;
        end else begin
            write_back_gain = gain_total[17:0];
        end
    end

    // A configuration write to the segment from m + 1 to m + 5 cancels it
    // here. The table itself drops the write-back when the configuration
    // writes the entry at m + 6, which keeps the access decode off this
    // enable.
    logic write_back_lost;

    assign write_back_segment = step_segment;
    assign write_back_enable  = step_active & estimation_enable & ~step_written;
    assign write_back_lost    = segment_write & (access_address[4:0] == step_segment);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            write_back_count <= '0;
        end else if (write_back_enable & ~write_back_lost) begin
            write_back_count <= write_back_count + 1'b1;
        end
    end

    // ----------------------------------------------------------------
    // Configuration read
    // ----------------------------------------------------------------
    logic [17:0] access_level;

    always_comb begin
        access_level = '0;
        for (int r = 0; r < 64; r++) begin
            access_level = access_level | level_access[r];
        end
    end

    assign read_value = {{14{access_level[17]}}, access_level};

endmodule

// ------------------------------------------------------------------
// ortalis_correct.sv  Segment table and correction pipeline
// ------------------------------------------------------------------
module ortalis_correct
    import ortalis_pkg::*;
(
    input  logic               core_clk,
    input  logic               reset,
    input  logic               scan_en,
    input  logic [4:0]         adc_coarse,
    input  logic [7:0]         adc_fine,
    input  logic               reference_tag,
    input  logic               access_write,
    input  logic [8:0]         access_address,
    input  logic [31:0]        access_data,
    input  logic               write_back_enable,
    input  logic [4:0]         write_back_segment,
    input  logic [17:0]        write_back_offset,
    input  logic [17:0]        write_back_gain,
    output logic signed [13:0] sample,
    output logic [30:0]        full_value,
    output logic               sum_valid,
    output logic               sum_reference,
    output logic               sum_written,
    output logic [4:0]         sum_segment,
    output logic [17:0]        sum_offset,
    output logic [17:0]        sum_gain,
    output logic               sum_above,
    output logic               sum_below,
    output logic [31:0]        read_value
);

    // Centre -7936 * 2^15, rounding 2^14 and the Booth bias -85 * 2^19
    localparam logic [30:0] CONSTANT_TERM = 31'(-7936 * 32768 + 16384 - 85 * 524288);

    localparam logic [4:0]  WARMUP_SAMPLES = 5'd16;
    localparam logic [17:0] GAIN_RESET     = 18'd65536;

    // ----------------------------------------------------------------
    // Segment table
    // ----------------------------------------------------------------
    logic [31:0][8:0]  offset_low_table;
    logic [31:0][8:0]  offset_high_table;
    logic [31:0][8:0]  gain_low_table;
    logic [31:0][8:0]  gain_high_table;
    logic [31:0][17:0] offset_access;
    logic [31:0][17:0] gain_access;
    logic              region_write;

    assign region_write = access_write & (access_address[8:6] == REGION_SEGMENT);

    for (genvar c = 0; c < 32; c++) begin : g_entry
        logic        offset_select;
        logic        gain_select;
        logic        offset_write;
        logic        gain_write;
        logic        estimate_write;
        logic        entry_enable;
        logic        entry_clock;
        logic [17:0] offset_entry;
        logic [17:0] gain_entry;

        // The address is staged a cycle before the strobe
        always_ff @(posedge core_clk) begin
            offset_select <= (access_address[8:5] == 4'd0) & (access_address[4:0] == 5'(c));
            gain_select   <= (access_address[8:5] == 4'd1) & (access_address[4:0] == 5'(c));
        end

        assign offset_write   = access_write & offset_select;
        assign gain_write     = access_write & gain_select;
        assign estimate_write = write_back_enable & (write_back_segment == 5'(c));
        assign entry_enable   = reset | offset_write | gain_write | estimate_write;

        clock_gate u_gate (
            .clk         (core_clk),
            .enable      (entry_enable),
            .test_enable (scan_en),
            .gated_clk   (entry_clock)
        );

        // A configuration write to either term drops the whole write-back
        always_ff @(posedge entry_clock) begin
            if (reset) begin
                offset_entry <= '0;
                gain_entry   <= GAIN_RESET;
            end else begin
                if (offset_write) begin
                    offset_entry <= access_data[17:0];
                end else if (estimate_write & ~gain_write) begin
                    offset_entry <= write_back_offset;
                end
                if (gain_write) begin
                    gain_entry <= access_data[17:0];
                end else if (estimate_write & ~offset_write) begin
                    gain_entry <= write_back_gain;
                end
            end
        end

        assign offset_low_table[c]  = offset_entry[8:0];
        assign offset_high_table[c] = offset_entry[17:9];
        assign gain_low_table[c]    = gain_entry[8:0];
        assign gain_high_table[c]   = gain_entry[17:9];
        assign offset_access[c]     = offset_select ? offset_entry : 18'd0;
        assign gain_access[c]       = gain_select ? gain_entry : 18'd0;
    end

    // ----------------------------------------------------------------
    // Input register, m
    // ----------------------------------------------------------------
    logic [4:0]      input_coarse;
    logic [3:0][4:0] table_coarse;
    logic [7:0]      input_fine;
    logic            input_valid;
    logic [4:0]      warmup;

    // Four copies of the coarse code select the table halves, which keeps
    // the fanout of each copy to one 9-bit quarter of the read.
    for (genvar i = 0; i < 4; i++) begin : g_select
        (* keep *)
        always_ff @(posedge core_clk) begin
            table_coarse[i] <= adc_coarse;
        end
    end

    always_ff @(posedge core_clk) begin
        input_coarse <= adc_coarse;
        input_fine   <= adc_fine;
    end

    // The first 16 samples after a reset are invalid, which also covers a
    // reference conversion whose strobe left before the reset.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            warmup      <= '0;
            input_valid <= 1'b0;
        end else begin
            input_valid <= (warmup == WARMUP_SAMPLES);
            if (warmup != WARMUP_SAMPLES) begin
                warmup <= warmup + 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------
    // Table read and centre row, m + 1
    // ----------------------------------------------------------------
    // The centre row depends on the coarse code alone, so its add stays
    // off the table read path.
    logic [17:0] selected_offset;
    logic [17:0] selected_gain;
    logic [6:0]  centre_upper;
    logic [3:0]  input_negative;

    logic [17:0] read_offset;
    logic [17:0] read_gain;
    logic [30:0] read_centre;
    logic [7:0]  read_fine;
    logic [4:0]  read_segment;
    logic        read_valid;
    logic        read_reference;
    logic        read_written;

    assign selected_offset = {offset_high_table[table_coarse[1]], offset_low_table[table_coarse[0]]};
    assign selected_gain   = {gain_high_table[table_coarse[3]], gain_low_table[table_coarse[2]]};
    assign centre_upper    = {2'd0, input_coarse} + CONSTANT_TERM[30:24];

    // Sign bits of the four Booth digits of d = fine - 128
    assign input_negative = {~input_fine[7], input_fine[5], input_fine[3], input_fine[1]};

    always_ff @(posedge core_clk) begin
        read_offset   <= selected_offset;
        read_gain     <= selected_gain;
        read_centre   <= {centre_upper, CONSTANT_TERM[23:7], input_negative[3], 1'b0, input_negative[2], 1'b0, input_negative[1], 1'b0, input_negative[0]};
        read_fine     <= input_fine;
        read_segment  <= input_coarse;
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            read_valid     <= 1'b0;
            read_reference <= 1'b0;
            read_written   <= 1'b0;
        end else begin
            read_valid     <= input_valid;
            read_reference <= reference_tag;
            read_written   <= region_write & (access_address[4:0] == input_coarse);
        end
    end

    // ----------------------------------------------------------------
    // Gain product in carry-save form, m + 2
    // ----------------------------------------------------------------
    logic [7:0]       difference;
    logic [5:0][30:0] row;
    logic [30:0]      first_sum;
    logic [30:0]      first_majority;
    logic [30:0]      first_carry;
    logic [30:0]      second_sum;
    logic [30:0]      second_majority;
    logic [30:0]      second_carry;
    logic [30:0]      third_sum;
    logic [30:0]      third_majority;
    logic [30:0]      third_carry;
    logic [30:0]      fourth_sum;
    logic [30:0]      fourth_majority;

    assign difference = {~read_fine[7], read_fine[6:0]};

    for (genvar i = 0; i < 4; i++) begin : g_row
        logic [2:0]  triplet;
        logic        booth_one;
        logic        booth_two;
        logic        booth_negative;
        logic [18:0] selected;
        logic [19:0] signed_row;

        if (i == 0) begin : g_first
            assign triplet = {difference[1:0], 1'b0};
        end else begin : g_next
            assign triplet = difference[2 * i + 1 : 2 * i - 1];
        end

        assign booth_one      = triplet[1] ^ triplet[0];
        assign booth_two      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
        assign booth_negative = triplet[2];

        assign selected   = booth_one ? {1'b0, read_gain} : (booth_two ? {read_gain, 1'b0} : 19'd0);
        assign signed_row = booth_negative ? ~{1'b0, selected} : {1'b0, selected};
        assign row[i]     = {11'd0, ~signed_row[19], signed_row[18:0]} << (2 * i);
    end

    // Offset and centre rows
    assign row[4] = {{6{read_offset[17]}}, read_offset, 7'd0};
    assign row[5] = read_centre;

    // 3:2 compression, six rows to four
    assign first_sum       = row[0] ^ row[1] ^ row[2];
    assign first_majority  = (row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2]);
    assign first_carry     = first_majority << 1;
    assign second_sum      = row[3] ^ row[4] ^ row[5];
    assign second_majority = (row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5]);
    assign second_carry    = second_majority << 1;

    // 3:2 compression, four rows to three
    assign third_sum       = first_sum ^ first_carry ^ second_sum;
    assign third_majority  = (first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum);
    assign third_carry     = third_majority << 1;

    // 3:2 compression, three rows to two
    assign fourth_sum      = third_sum ^ third_carry ^ second_carry;
    assign fourth_majority = (third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry);

    logic [30:0] product_sum;
    logic [30:0] product_carry;
    logic [17:0] product_offset;
    logic [17:0] product_gain;
    logic [4:0]  product_segment;
    logic        product_above;
    logic        product_below;
    logic        product_valid;
    logic        product_reference;
    logic        product_written;

    always_ff @(posedge core_clk) begin
        product_sum     <= fourth_sum;
        product_carry   <= fourth_majority << 1;
        product_offset  <= read_offset;
        product_gain    <= read_gain;
        product_segment <= read_segment;
        product_above   <= read_fine[7] & (read_fine[6:0] != 7'd0);
        product_below   <= ~read_fine[7];
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            product_valid     <= 1'b0;
            product_reference <= 1'b0;
            product_written   <= 1'b0;
        end else begin
            product_valid     <= read_valid;
            product_reference <= read_reference;
            product_written   <= read_written | (region_write & (access_address[4:0] == read_segment));
        end
    end

    // ----------------------------------------------------------------
    // Carry-propagate add and saturation, m + 3
    // ----------------------------------------------------------------
    // The sum carries the rounding constant 2^14, so full_value holds
    // v + 2^14 and the estimator adds the same constant to the level.
    logic [30:0] total;
    logic        overflow;

    assign total    = product_sum + product_carry;
    assign overflow = (total[30:28] != {3{total[30]}});

    always_comb begin
        if (overflow) begin
            sample = {total[30], {13{~total[30]}}};
        end else begin
            sample = total[28:15];
        end
    end

    always_ff @(posedge core_clk) begin
        full_value  <= total;
        sum_offset  <= product_offset;
        sum_gain    <= product_gain;
        sum_segment <= product_segment;
        sum_above   <= product_above;
        sum_below   <= product_below;
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            sum_valid     <= 1'b0;
            sum_reference <= 1'b0;
            sum_written   <= 1'b0;
        end else begin
            sum_valid     <= product_valid;
            sum_reference <= product_reference;
            sum_written   <= product_written | (region_write & (access_address[4:0] == product_segment));
        end
    end

    // ----------------------------------------------------------------
    // Configuration read
    // ----------------------------------------------------------------
    // At most one entry select is high, so the read is an OR of all entries
    logic [17:0] access_offset;
    logic [17:0] access_gain;

    always_comb begin
        access_offset = '0;
        access_gain   = '0;
        for (int c = 0; c < 32; c++) begin
            access_offset = access_offset | offset_access[c];
            access_gain   = access_gain | gain_access[c];
        end
    end

    assign read_value = {{14{access_offset[17]}}, access_offset} | {14'd0, access_gain};

endmodule

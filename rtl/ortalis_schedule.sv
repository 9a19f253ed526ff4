// ------------------------------------------------------------------
// ortalis_schedule.sv  Skip strobes, reference sequence and return tag
// ------------------------------------------------------------------
module ortalis_schedule
    import ortalis_pkg::*;
(
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        calibration_enable,
    input  logic [10:0] skip_period,
    input  logic [6:0]  sequence_length,
    input  logic [4:0]  return_delay,
    input  logic        access_write,
    input  logic [8:0]  access_address,
    input  logic [31:0] access_data,
    output logic        adc_skip,
    output logic [5:0]  adc_ref_sel,
    output logic        strobe_in_flight,
    output logic        reference_tag,
    output logic [5:0]  reference_index,
    output logic [31:0] read_value
);

    // ----------------------------------------------------------------
    // Reference sequence
    // ----------------------------------------------------------------
    logic [63:0][5:0] sequence_table;
    logic [63:0][5:0] sequence_access;

    for (genvar i = 0; i < 64; i++) begin : g_entry
        logic       entry_select;
        logic       entry_write;
        logic       entry_enable;
        logic       entry_clock;
        logic [5:0] sequence_entry;

        // The address is staged a cycle before the strobe
        always_ff @(posedge core_clk) begin
            entry_select <= (access_address[8:6] == REGION_SEQUENCE) & (access_address[5:0] == 6'(i));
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
                sequence_entry <= '0;
            end else begin
                sequence_entry <= access_data[5:0];
            end
        end

        assign sequence_table[i]  = sequence_entry;
        assign sequence_access[i] = entry_select ? sequence_entry : 6'd0;
    end

    // ----------------------------------------------------------------
    // Sample counter and strobe
    // ----------------------------------------------------------------
    logic [9:0] sample_count;
    logic [5:0] pointer;
    logic [6:0] pointer_next;
    logic       strobe;

    assign strobe       = calibration_enable & ({1'b0, sample_count} >= (skip_period - 11'd1));
    assign pointer_next = {1'b0, pointer} + 7'd1;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            sample_count <= '0;
            pointer      <= '0;
            adc_skip     <= 1'b0;
            adc_ref_sel  <= '0;
        end else if (!calibration_enable) begin
            sample_count <= '0;
            adc_skip     <= 1'b0;
        end else if (strobe) begin
            sample_count <= '0;
            adc_skip     <= 1'b1;
            adc_ref_sel  <= sequence_table[pointer];
            if (pointer_next >= sequence_length) begin
                pointer <= '0;
            end else begin
                pointer <= pointer_next[5:0];
            end
        end else begin
            sample_count <= sample_count + 1'b1;
            adc_skip     <= 1'b0;
        end
    end

    // ----------------------------------------------------------------
    // Strobe in flight and return tag
    // ----------------------------------------------------------------
    // The skip period is at least 64 and the delay at most 16, so a new
    // strobe never meets one in flight.
    logic [4:0] remaining;
    logic       returning;

    assign returning = strobe_in_flight & (remaining == 5'd1);

    always_ff @(posedge core_clk) begin
        if (reset) begin
            strobe_in_flight <= 1'b0;
            remaining        <= '0;
            reference_tag    <= 1'b0;
            reference_index  <= '0;
        end else begin
            reference_tag <= returning;
            if (strobe) begin
                strobe_in_flight <= 1'b1;
                remaining        <= return_delay;
            end else if (strobe_in_flight) begin
                strobe_in_flight <= ~returning;
                remaining        <= remaining - 1'b1;
            end
            if (returning) begin
                reference_index <= adc_ref_sel;
            end
        end
    end

    // ----------------------------------------------------------------
    // Configuration read
    // ----------------------------------------------------------------
    logic [5:0] access_entry;

    always_comb begin
        access_entry = '0;
        for (int i = 0; i < 64; i++) begin
            access_entry = access_entry | sequence_access[i];
        end
    end

    assign read_value = {26'd0, access_entry};

endmodule

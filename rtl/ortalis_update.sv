// ------------------------------------------------------------------
// ortalis_update.sv  Sign-data LMS coefficient update
// ------------------------------------------------------------------
module ortalis_update #(
    parameter int TAPS = ortalis_pkg::TAPS
) (
    input  logic                   core_clk,
    input  logic                   reset,
    input  logic                   scan_en,
    input  logic                   adaptation_enable,
    input  logic [3:0]             lms_shift,
    input  logic signed [14:0]     error,
    input  logic                   error_usable,
    input  logic [TAPS:1]          sample_sign,
    input  logic                   access_write,
    input  logic [8:0]             access_address,
    input  logic [31:0]            access_data,
    output logic [TAPS:1][23:0]    accumulator,
    output logic [31:0]            read_value
);

    // The add at p + 14 takes the sign of y[p-k]. It is applied as the
    // band copy is made at p + 13, when the sign sits at delay position
    // k + 10, which keeps the inversion out of the accumulator loop.
    localparam int SIGN_LAG  = 10;
    localparam int SIGN_LAST = TAPS + SIGN_LAG;
    localparam int RUN_WIDTH = 5;

    // ----------------------------------------------------------------
    // Step and update condition, p + 12
    // ----------------------------------------------------------------
    logic signed [23:0]    step;
    logic [RUN_WIDTH-1:0]  usable_run;
    logic                  update_ready;

    always_ff @(posedge core_clk) begin
        step <= 24'(error) >>> lms_shift;
    end

    // Samples p to p - TAPS must all be valid and none a reference
    always_ff @(posedge core_clk) begin
        if (reset) begin
            usable_run   <= '0;
            update_ready <= 1'b0;
        end else begin
            update_ready <= error_usable & (usable_run == RUN_WIDTH'(TAPS));
            if (!error_usable) begin
                usable_run <= '0;
            end else if (usable_run != RUN_WIDTH'(TAPS)) begin
                usable_run <= usable_run + 1'b1;
            end
        end
    end

    // ----------------------------------------------------------------
    // Sign delay line beyond the sample delay line
    // ----------------------------------------------------------------
    logic [SIGN_LAST:TAPS+1] sign_line;
    logic [SIGN_LAST:1]   sign_at;

    always_ff @(posedge core_clk) begin
        sign_line[TAPS + 1] <= sample_sign[TAPS];
        for (int j = TAPS + 2; j <= SIGN_LAST; j++) begin
            sign_line[j] <= sign_line[j - 1];
        end
    end

    for (genvar j = 1; j <= SIGN_LAST; j++) begin : g_sign
        if (j <= TAPS) begin : g_sample
            assign sign_at[j] = sample_sign[j];
        end else begin : g_line
            assign sign_at[j] = sign_line[j];
        end
    end

    // ----------------------------------------------------------------
    // Band copies, p + 13
    // ----------------------------------------------------------------
    logic [TAPS:1][23:0] error_band;
    logic [TAPS:1]       band_negative;
    logic                update_pending;

    // One copy per band, kept apart so that each drives its own band
    for (genvar k = 1; k <= TAPS; k++) begin : g_band
        (* keep *)
        always_ff @(posedge core_clk) begin
            band_negative[k] <= sign_at[k + SIGN_LAG];
            if (sign_at[k + SIGN_LAG]) begin
                error_band[k] <= ~step;
            end else begin
                error_band[k] <= step;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            update_pending <= 1'b0;
        end else begin
            update_pending <= update_ready;
        end
    end

    // ----------------------------------------------------------------
    // Accumulators, p + 14
    // ----------------------------------------------------------------
    logic            region_write;
    logic            update_enable;
    logic            accumulator_enable;
    logic            accumulator_clock;
    logic [TAPS:1]   tap_select;
    logic [TAPS:1]   tap_write;

    assign region_write       = access_write & (access_address[8:6] == ortalis_pkg::REGION_COEFFICIENT);
    assign update_enable      = adaptation_enable & update_pending;
    assign accumulator_enable = reset | update_enable | region_write;

    clock_gate u_gate (
        .clk         (core_clk),
        .enable      (accumulator_enable),
        .test_enable (scan_en),
        .gated_clk   (accumulator_clock)
    );

    for (genvar k = 1; k <= TAPS; k++) begin : g_tap
        logic signed [24:0] total;
        logic signed [23:0] saturated;

        // The address is staged a cycle before the strobe
        always_ff @(posedge core_clk) begin
            tap_select[k] <= (access_address[8:6] == ortalis_pkg::REGION_COEFFICIENT) & (access_address[5:0] == 6'(k - 1));
        end

        assign tap_write[k] = access_write & tap_select[k];
        assign total        = 25'(signed'(accumulator[k])) + 25'(signed'(error_band[k])) + 25'(band_negative[k]);

        always_comb begin
            if (total[24] != total[23]) begin
                saturated = {total[24], {23{~total[24]}}};
            end else begin
                saturated = total[23:0];
            end
        end

        always_ff @(posedge accumulator_clock) begin
            if (reset) begin
                accumulator[k] <= '0;
            end else if (tap_write[k]) begin
                accumulator[k] <= {access_data[17:0], 6'd0};
            end else if (update_enable) begin
                accumulator[k] <= saturated;
            end
        end
    end

    // ----------------------------------------------------------------
    // Configuration read
    // ----------------------------------------------------------------
    logic [TAPS:1][17:0] tap_read;
    logic [17:0]         selected_coefficient;

    for (genvar k = 1; k <= TAPS; k++) begin : g_read
        assign tap_read[k] = tap_select[k] ? accumulator[k][23:6] : 18'd0;
    end

    always_comb begin
        selected_coefficient = '0;
        for (int k = 1; k <= TAPS; k++) begin
            selected_coefficient = selected_coefficient | tap_read[k];
        end
    end

    assign read_value = {{14{selected_coefficient[17]}}, selected_coefficient};

endmodule

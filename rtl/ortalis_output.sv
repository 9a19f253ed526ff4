// ------------------------------------------------------------------
// ortalis_output.sv  Alignment delay, fill and output registers
// ------------------------------------------------------------------
module ortalis_output (
    input  logic               core_clk,
    input  logic               reset,
    input  logic signed [13:0] newest_sample,
    input  logic               sum_valid,
    input  logic               sum_reference,
    input  logic signed [13:0] prediction,
    output logic [13:0]        cal_data,
    output logic               cal_fill,
    output logic               cal_valid,
    output logic signed [14:0] error,
    output logic               error_usable
);

    // Stage m + 3 + i of sample m is held at index i
    localparam int DEPTH = 7;

    // ----------------------------------------------------------------
    // Alignment delay, m + 4 to m + 10
    // ----------------------------------------------------------------
    logic [DEPTH:1][13:0] aligned_sample;
    logic [DEPTH:1]       aligned_valid;
    logic [DEPTH:1]       aligned_reference;

    always_ff @(posedge core_clk) begin
        aligned_sample[1] <= newest_sample;
        for (int i = 2; i <= DEPTH; i++) begin
            aligned_sample[i] <= aligned_sample[i - 1];
        end
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            aligned_valid     <= '0;
            aligned_reference <= '0;
        end else begin
            aligned_valid[1]     <= sum_valid;
            aligned_reference[1] <= sum_reference;
            for (int i = 2; i <= DEPTH; i++) begin
                aligned_valid[i]     <= aligned_valid[i - 1];
                aligned_reference[i] <= aligned_reference[i - 1];
            end
        end
    end

    // ----------------------------------------------------------------
    // Fill and output registers, m + 11
    // ----------------------------------------------------------------
    logic               valid;
    logic               filled;

    assign valid  = aligned_valid[DEPTH];
    assign filled = aligned_reference[DEPTH];

    always_ff @(posedge core_clk) begin
        if (reset) begin
            cal_data     <= '0;
            cal_fill     <= 1'b0;
            cal_valid    <= 1'b0;
            error_usable <= 1'b0;
        end else begin
            cal_valid    <= valid;
            cal_fill     <= valid & filled;
            error_usable <= valid & ~filled;
            if (!valid) begin
                cal_data <= '0;
            end else if (filled) begin
                cal_data <= prediction;
            end else begin
                cal_data <= aligned_sample[DEPTH];
            end
        end
    end

    // Error register
    always_ff @(posedge core_clk) begin
        error <= 15'(signed'(aligned_sample[DEPTH])) - 15'(prediction);
    end

endmodule

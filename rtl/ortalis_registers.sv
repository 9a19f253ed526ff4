// ------------------------------------------------------------------
// ortalis_registers.sv  Enables, step sizes, period and status
// ------------------------------------------------------------------
module ortalis_registers
    import ortalis_pkg::*;
(
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,
    input  logic        access_write,
    input  logic [8:0]  access_address,
    input  logic [31:0] access_data,
    input  logic [15:0] write_back_count,
    input  logic        strobe_in_flight,
    output logic        calibration_enable,
    output logic        adaptation_enable,
    output logic        estimation_enable,
    output logic [10:0] skip_period,
    output logic [6:0]  sequence_length,
    output logic [4:0]  return_delay,
    output logic [3:0]  lms_shift,
    output logic [3:0]  offset_shift,
    output logic [3:0]  gain_shift,
    output logic [31:0] read_value
);

    logic group_write;
    logic group_enable;
    logic group_clock;

    assign group_write  = access_write & (access_address[8:6] == REGION_CONTROL) & (access_address[5:3] == 3'd0) & (access_address[2:0] != CONTROL_STATUS);
    assign group_enable = reset | group_write;

    clock_gate u_gate (
        .clk         (core_clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
    );

    // ----------------------------------------------------------------
    // Register group
    // ----------------------------------------------------------------
    always_ff @(posedge group_clock) begin
        if (reset) begin
            calibration_enable <= 1'b0;
            adaptation_enable  <= 1'b0;
            estimation_enable  <= 1'b0;
            skip_period        <= 11'd1024;
            sequence_length    <= 7'd1;
            return_delay       <= 5'd1;
            lms_shift          <= 4'd8;
            offset_shift       <= 4'd4;
            gain_shift         <= 4'd8;
        end else begin
            case (access_address[2:0])
                CONTROL_ENABLES: begin
                    calibration_enable <= access_data[0];
                    adaptation_enable  <= access_data[1];
                    estimation_enable  <= access_data[2];
                end
                CONTROL_PERIOD: begin
                    skip_period <= access_data[10:0];
                end
                CONTROL_LENGTH: begin
                    sequence_length <= access_data[6:0];
                end
                CONTROL_DELAY: begin
                    return_delay <= access_data[4:0];
                end
                CONTROL_LMS_SHIFT: begin
                    lms_shift <= access_data[3:0];
                end
                CONTROL_OFFSET: begin
                    offset_shift <= access_data[3:0];
                end
                CONTROL_GAIN: begin
                    gain_shift <= access_data[3:0];
                end
                default: begin
                end
            endcase
        end
    end

    // ----------------------------------------------------------------
    // Configuration read
    // ----------------------------------------------------------------
    always_comb begin
        case (access_address[2:0])
            CONTROL_ENABLES:   read_value = {29'd0, estimation_enable, adaptation_enable, calibration_enable};
            CONTROL_PERIOD:    read_value = {21'd0, skip_period};
            CONTROL_LENGTH:    read_value = {25'd0, sequence_length};
            CONTROL_DELAY:     read_value = {27'd0, return_delay};
            CONTROL_LMS_SHIFT: read_value = {28'd0, lms_shift};
            CONTROL_OFFSET:    read_value = {28'd0, offset_shift};
            CONTROL_GAIN:      read_value = {28'd0, gain_shift};
            default:           read_value = {15'd0, strobe_in_flight, write_back_count};
        endcase
    end

endmodule

// ------------------------------------------------------------------
// ortalis_cal.sv  Skip-and-fill background calibrator, top level
// ------------------------------------------------------------------
module ortalis_cal #(
    parameter int TAPS = ortalis_pkg::TAPS
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic [4:0]  adc_coarse,
    input  logic [7:0]  adc_fine,
    output logic        adc_skip,
    output logic [5:0]  adc_ref_sel,
    output logic [13:0] cal_data,
    output logic        cal_fill,
    output logic        cal_valid,
    input  logic [15:0] cfg_in_data,
    input  logic        cfg_in_valid,
    output logic        cfg_in_ready,
    output logic [15:0] cfg_out_data,
    output logic        cfg_out_valid,
    input  logic        cfg_out_ready,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = '0;

    // ----------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------
    logic core_reset;
    logic fab_reset_early;
    logic fab_reset;

    reset_sync u_reset_core (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .reset_early (),
        .reset       (core_reset)
    );

    reset_sync u_reset_fab (
        .clk         (fab_clk),
        .rst_n       (fab_rst_n),
        .test_mode   (test_mode),
        .reset_early (fab_reset_early),
        .reset       (fab_reset)
    );

    // ----------------------------------------------------------------
    // Configuration
    // ----------------------------------------------------------------
    logic        request;
    logic        command_write;
    logic [8:0]  command_address;
    logic [31:0] command_data;
    logic        acknowledge;
    logic [31:0] read_data;
    logic [15:0] stamp;
    logic [4:0]      access_write;
    logic [4:0][8:0] access_address;
    logic [31:0]     access_data;
    logic [31:0] segment_value;
    logic [31:0] coefficient_value;
    logic [31:0] level_value;
    logic [31:0] sequence_value;
    logic [31:0] control_value;

    ortalis_fabric #(
        .TAPS (TAPS)
    ) u_fabric (
        .fab_clk         (fab_clk),
        .reset_early     (fab_reset_early),
        .reset           (fab_reset),
        .core_rst_n      (core_rst_n),
        .test_mode       (test_mode),
        .cfg_in_data     (cfg_in_data),
        .cfg_in_valid    (cfg_in_valid),
        .cfg_in_ready    (cfg_in_ready),
        .cfg_out_data    (cfg_out_data),
        .cfg_out_valid   (cfg_out_valid),
        .cfg_out_ready   (cfg_out_ready),
        .request         (request),
        .command_write   (command_write),
        .command_address (command_address),
        .command_data    (command_data),
        .acknowledge     (acknowledge),
        .read_data       (read_data),
        .stamp           (stamp)
    );

    ortalis_access u_access (
        .core_clk          (core_clk),
        .reset             (core_reset),
        .request           (request),
        .command_write     (command_write),
        .command_address   (command_address),
        .command_data      (command_data),
        .acknowledge       (acknowledge),
        .read_data         (read_data),
        .stamp             (stamp),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_data       (access_data),
        .segment_value     (segment_value),
        .coefficient_value (coefficient_value),
        .level_value       (level_value),
        .sequence_value    (sequence_value),
        .control_value     (control_value)
    );

    // ----------------------------------------------------------------
    // Control registers
    // ----------------------------------------------------------------
    logic        calibration_enable;
    logic        adaptation_enable;
    logic        estimation_enable;
    logic [10:0] skip_period;
    logic [6:0]  sequence_length;
    logic [4:0]  return_delay;
    logic [3:0]  lms_shift;
    logic [3:0]  offset_shift;
    logic [3:0]  gain_shift;
    logic [15:0] write_back_count;
    logic        strobe_in_flight;

    ortalis_registers u_registers (
        .core_clk           (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .access_write       (access_write[ortalis_pkg::REGION_CONTROL]),
        .access_address     (access_address[ortalis_pkg::REGION_CONTROL]),
        .access_data        (access_data),
        .write_back_count   (write_back_count),
        .strobe_in_flight   (strobe_in_flight),
        .calibration_enable (calibration_enable),
        .adaptation_enable  (adaptation_enable),
        .estimation_enable  (estimation_enable),
        .skip_period        (skip_period),
        .sequence_length    (sequence_length),
        .return_delay       (return_delay),
        .lms_shift          (lms_shift),
        .offset_shift       (offset_shift),
        .gain_shift         (gain_shift),
        .read_value         (control_value)
    );

    // ----------------------------------------------------------------
    // Scheduler
    // ----------------------------------------------------------------
    logic       reference_tag;
    logic [5:0] reference_index;

    ortalis_schedule u_schedule (
        .core_clk           (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .calibration_enable (calibration_enable),
        .skip_period        (skip_period),
        .sequence_length    (sequence_length),
        .return_delay       (return_delay),
        .access_write       (access_write[ortalis_pkg::REGION_SEQUENCE]),
        .access_address     (access_address[ortalis_pkg::REGION_SEQUENCE]),
        .access_data        (access_data),
        .adc_skip           (adc_skip),
        .adc_ref_sel        (adc_ref_sel),
        .strobe_in_flight   (strobe_in_flight),
        .reference_tag      (reference_tag),
        .reference_index    (reference_index),
        .read_value         (sequence_value)
    );

    // ----------------------------------------------------------------
    // Segment correction
    // ----------------------------------------------------------------
    logic signed [13:0] sample;
    logic [30:0]        full_value;
    logic               sum_valid;
    logic               sum_reference;
    logic               sum_written;
    logic [4:0]         sum_segment;
    logic [17:0]        sum_offset;
    logic [17:0]        sum_gain;
    logic               sum_above;
    logic               sum_below;
    logic               write_back_enable;
    logic [4:0]         write_back_segment;
    logic [17:0]        write_back_offset;
    logic [17:0]        write_back_gain;

    ortalis_correct u_correct (
        .core_clk           (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .adc_coarse         (adc_coarse),
        .adc_fine           (adc_fine),
        .reference_tag      (reference_tag),
        .access_write       (access_write[ortalis_pkg::REGION_SEGMENT]),
        .access_address     (access_address[ortalis_pkg::REGION_SEGMENT]),
        .access_data        (access_data),
        .write_back_enable  (write_back_enable),
        .write_back_segment (write_back_segment),
        .write_back_offset  (write_back_offset),
        .write_back_gain    (write_back_gain),
        .sample             (sample),
        .full_value         (full_value),
        .sum_valid          (sum_valid),
        .sum_reference      (sum_reference),
        .sum_written        (sum_written),
        .sum_segment        (sum_segment),
        .sum_offset         (sum_offset),
        .sum_gain           (sum_gain),
        .sum_above          (sum_above),
        .sum_below          (sum_below),
        .read_value         (segment_value)
    );

    // ----------------------------------------------------------------
    // Reference estimator
    // ----------------------------------------------------------------
    ortalis_estimate u_estimate (
        .core_clk           (core_clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .estimation_enable  (estimation_enable),
        .offset_shift       (offset_shift),
        .gain_shift         (gain_shift),
        .reference_index    (reference_index),
        .full_value         (full_value),
        .sum_valid          (sum_valid),
        .sum_reference      (sum_reference),
        .sum_written        (sum_written),
        .sum_segment        (sum_segment),
        .sum_offset         (sum_offset),
        .sum_gain           (sum_gain),
        .sum_above          (sum_above),
        .sum_below          (sum_below),
        .access_write       (access_write[ortalis_pkg::REGION_LEVEL]),
        .access_address     (access_address[ortalis_pkg::REGION_LEVEL]),
        .access_data        (access_data),
        .write_back_enable  (write_back_enable),
        .write_back_segment (write_back_segment),
        .write_back_offset  (write_back_offset),
        .write_back_gain    (write_back_gain),
        .write_back_count   (write_back_count),
        .read_value         (level_value)
    );

    // ----------------------------------------------------------------
    // Prediction and coefficient update
    // ----------------------------------------------------------------
    logic [TAPS:1][23:0] accumulator;
    logic [TAPS:1][13:0] delay_line;
    logic [TAPS:1]       sample_sign;
    logic signed [13:0]  prediction;
    logic signed [14:0]  error;
    logic                error_usable;

    ortalis_predict #(
        .TAPS (TAPS)
    ) u_predict (
        .core_clk      (core_clk),
        .sample        (sample),
        .accumulator   (accumulator),
        .delay_line    (delay_line),
        .prediction    (prediction)
    );

    for (genvar k = 1; k <= TAPS; k++) begin : g_sign
        assign sample_sign[k] = delay_line[k][13];
    end

    ortalis_update #(
        .TAPS (TAPS)
    ) u_update (
        .core_clk          (core_clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .adaptation_enable (adaptation_enable),
        .lms_shift         (lms_shift),
        .error             (error),
        .error_usable      (error_usable),
        .sample_sign       (sample_sign),
        .access_write      (access_write[ortalis_pkg::REGION_COEFFICIENT]),
        .access_address    (access_address[ortalis_pkg::REGION_COEFFICIENT]),
        .access_data       (access_data),
        .accumulator       (accumulator),
        .read_value        (coefficient_value)
    );

    // ----------------------------------------------------------------
    // Output
    // ----------------------------------------------------------------
    ortalis_output u_output (
        .core_clk      (core_clk),
        .reset         (core_reset),
        .newest_sample (delay_line[1]),
        .sum_valid     (sum_valid),
        .sum_reference (sum_reference),
        .prediction    (prediction),
        .cal_data      (cal_data),
        .cal_fill      (cal_fill),
        .cal_valid     (cal_valid),
        .error         (error),
        .error_usable  (error_usable)
    );

endmodule

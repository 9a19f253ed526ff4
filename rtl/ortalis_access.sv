// ------------------------------------------------------------------
// ortalis_access.sv  Core side of the configuration crossing
// ------------------------------------------------------------------
module ortalis_access
    import ortalis_pkg::*;
(
    input  logic        core_clk,
    input  logic        reset,
    input  logic        request,
    input  logic        command_write,
    input  logic [8:0]  command_address,
    input  logic [31:0] command_data,
    output logic        acknowledge,
    output logic [31:0] read_data,
    output logic [15:0] stamp,
    output logic [4:0]      access_write,
    output logic [4:0][8:0] access_address,
    output logic [31:0]     access_data,
    input  logic [31:0] segment_value,
    input  logic [31:0] coefficient_value,
    input  logic [31:0] level_value,
    input  logic [31:0] sequence_value,
    input  logic [31:0] control_value
);

    // ----------------------------------------------------------------
    // Request handshake
    // ----------------------------------------------------------------
    logic        request_synchronized;
    logic        staged;
    logic        staged_write;
    logic        writing;
    logic        reading;
    logic        finishing;
    logic        finishing_read;
    logic        issue;
    logic [15:0] edge_count;

    sync_cell u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_synchronized)
    );

    // The command is staged one cycle ahead of the strobe, so that every
    // unit decodes its entry selects into registers before the access runs
    // at edge E, two cycles after issue.
    assign issue = request_synchronized & ~acknowledge & ~staged & ~writing & ~reading & ~finishing;

    // edge_count holds E - R during the cycle that ends at edge E
    always_ff @(posedge core_clk) begin
        if (reset) begin
            staged         <= 1'b0;
            writing        <= 1'b0;
            reading        <= 1'b0;
            finishing      <= 1'b0;
            finishing_read <= 1'b0;
            acknowledge    <= 1'b0;
            edge_count     <= 16'd1;
        end else begin
            staged         <= issue;
            writing        <= staged & staged_write;
            reading        <= staged & ~staged_write;
            finishing      <= writing | reading;
            finishing_read <= reading;
            edge_count     <= edge_count + 1'b1;
            if (finishing) begin
                acknowledge <= 1'b1;
            end else if (!request_synchronized) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // The command is held by the fabric while the request is high
    logic [4:0] access_region;

    always_ff @(posedge core_clk) begin
        if (issue) begin
            staged_write  <= command_write;
            access_data   <= command_data;
            access_region <= 5'd1 << command_address[8:6];
        end
    end

    // Each unit gets its own copy of the write strobe and the address, kept
    // apart so that no copy drives more than one unit's decoders.
    for (genvar u = 0; u < 5; u++) begin : g_unit
        (* keep *)
        always_ff @(posedge core_clk) begin
            if (reset) begin
                access_write[u] <= 1'b0;
            end else begin
                access_write[u] <= staged & staged_write;
            end
        end

        (* keep *)
        always_ff @(posedge core_clk) begin
            if (issue) begin
                access_address[u] <= command_address;
            end
        end
    end

    // ----------------------------------------------------------------
    // Read data and stamp, held until the next access
    // ----------------------------------------------------------------
    // A read returns the contents after edge E - 1. Each unit's read value
    // is captured as it stands at edge E, and the selected one goes to
    // read_data at edge E + 1, as the acknowledge rises. The stage splits the
    // wire from the segment and level tables, across the block, from the
    // region select. Only the bits that carry information are held, and the
    // sign copies and zeros of each read value are rebuilt below.
    logic [17:0] segment_held;
    logic [17:0] coefficient_held;
    logic [17:0] level_held;
    logic [5:0]  sequence_held;
    logic [16:0] control_held;
    logic [31:0] selected_value;

    always_ff @(posedge core_clk) begin
        if (reading) begin
            segment_held     <= segment_value[17:0];
            coefficient_held <= coefficient_value[17:0];
            level_held       <= level_value[17:0];
            sequence_held    <= sequence_value[5:0];
            control_held     <= control_value[16:0];
        end
    end

    // A segment read extends the sign of an offset but not of a gain, whose
    // bit 17 is a magnitude bit. Address bit 5 tells them apart, and it holds
    // from the issue until read_data is written.
    logic        segment_sign;
    logic [31:0] segment_extended;
    logic [31:0] coefficient_extended;
    logic [31:0] level_extended;
    logic [31:0] sequence_extended;
    logic [31:0] control_extended;

    assign segment_sign         = segment_held[17] & ~access_address[REGION_SEGMENT][5];
    assign segment_extended     = {{14{segment_sign}}, segment_held};
    assign coefficient_extended = {{14{coefficient_held[17]}}, coefficient_held};
    assign level_extended       = {{14{level_held[17]}}, level_held};
    assign sequence_extended    = {26'd0, sequence_held};
    assign control_extended     = {15'd0, control_held};

    assign selected_value = ({32{access_region[REGION_SEGMENT]}} & segment_extended)
                          | ({32{access_region[REGION_COEFFICIENT]}} & coefficient_extended)
                          | ({32{access_region[REGION_LEVEL]}} & level_extended)
                          | ({32{access_region[REGION_SEQUENCE]}} & sequence_extended)
                          | ({32{access_region[REGION_CONTROL]}} & control_extended);

    always_ff @(posedge core_clk) begin
        if (writing | reading) begin
            stamp <= edge_count;
        end
        if (finishing_read) begin
            read_data <= selected_value;
        end
    end

endmodule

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
    output logic        access_write,
    output logic [8:0]  access_address,
    output logic [31:0] access_data,
    input  logic [31:0] segment_value,
    input  logic [31:0] coefficient_value,
    input  logic [31:0] level_value,
    input  logic [31:0] sequence_value,
    input  logic [31:0] control_value
);

    // ----------------------------------------------------------------
    // Request handshake
    // ----------------------------------------------------------------
    logic request_synchronized;
    logic access_read;
    logic issue;
    logic [15:0] edge_count;

    sync_cell u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_synchronized)
    );

    // The access runs at edge E, one cycle after issue
    assign issue = request_synchronized & ~acknowledge & ~access_write & ~access_read;

    // edge_count holds E - R during the cycle that ends at edge E
    always_ff @(posedge core_clk) begin
        if (reset) begin
            access_write <= 1'b0;
            access_read  <= 1'b0;
            acknowledge  <= 1'b0;
            edge_count   <= 16'd1;
        end else begin
            access_write <= issue & command_write;
            access_read  <= issue & ~command_write;
            edge_count   <= edge_count + 1'b1;
            if (access_write | access_read) begin
                acknowledge <= 1'b1;
            end else if (!request_synchronized) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // The command is held by the fabric while the request is high
    always_ff @(posedge core_clk) begin
        if (issue) begin
            access_address <= command_address;
            access_data    <= command_data;
        end
    end

    // ----------------------------------------------------------------
    // Read data and stamp, held until the next access
    // ----------------------------------------------------------------
    logic [31:0] selected_value;

    always_comb begin
        case (access_address[8:6])
            REGION_SEGMENT:     selected_value = segment_value;
            REGION_COEFFICIENT: selected_value = coefficient_value;
            REGION_LEVEL:       selected_value = level_value;
            REGION_SEQUENCE:    selected_value = sequence_value;
            REGION_CONTROL:     selected_value = control_value;
            default:            selected_value = '0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (access_write | access_read) begin
            stamp <= edge_count;
        end
        if (access_read) begin
            read_data <= selected_value;
        end
    end

endmodule

// ------------------------------------------------------------------
// ortalis_fabric.sv  Packet parser, response builder and request
// ------------------------------------------------------------------
module ortalis_fabric #(
    parameter int TAPS = ortalis_pkg::TAPS
) (
    input  logic        fab_clk,
    input  logic        reset_early,
    input  logic        reset,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic [15:0] cfg_in_data,
    input  logic        cfg_in_valid,
    output logic        cfg_in_ready,
    output logic [15:0] cfg_out_data,
    output logic        cfg_out_valid,
    input  logic        cfg_out_ready,
    output logic        request,
    output logic        command_write,
    output logic [8:0]  command_address,
    output logic [31:0] command_data,
    input  logic        acknowledge,
    input  logic [31:0] read_data,
    input  logic [15:0] stamp
);

    localparam logic [1:0] OPERATION_READ  = 2'd0;
    localparam logic [1:0] OPERATION_WRITE = 2'd1;

    typedef enum logic [2:0] {
        STATE_HEADER,
        STATE_DATA_HIGH,
        STATE_DATA_LOW,
        STATE_REQUEST,
        STATE_REFUSE,
        STATE_RESPONSE
    } state_t;

    // ----------------------------------------------------------------
    // Synchronizers
    // ----------------------------------------------------------------
    logic core_reset_early;
    logic core_reset;
    logic acknowledge_synchronized;

    reset_sync u_core_reset_sync (
        .clk         (fab_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .reset_early (core_reset_early),
        .reset       (core_reset)
    );

    sync_cell u_acknowledge_sync (
        .clk (fab_clk),
        .d   (acknowledge),
        .q   (acknowledge_synchronized)
    );

    // ----------------------------------------------------------------
    // Input capture
    // ----------------------------------------------------------------
    // The pins go straight into registers, so a word is parsed in the
    // cycle after its transfer and the ready register is never high for
    // two cycles in a row.
    logic [15:0] word;
    logic        word_valid;
    logic        word_ready;
    logic        word_taken;

    always_ff @(posedge fab_clk) begin
        word       <= cfg_in_data;
        word_valid <= cfg_in_valid;
        word_ready <= cfg_in_ready;
    end

    assign word_taken = word_valid & word_ready;

    // ----------------------------------------------------------------
    // Static decode
    // ----------------------------------------------------------------
    logic        read_mapped;
    logic        write_accepted;
    logic [31:0] write_value;

    assign write_value = {command_data[31:16], word};

    always_comb begin
        case (word[8:6])
            3'd0:    read_mapped = 1'b1;
            3'd1:    read_mapped = ({26'd0, word[5:0]} < TAPS);
            3'd2:    read_mapped = 1'b1;
            3'd3:    read_mapped = 1'b1;
            3'd4:    read_mapped = (word[5:3] == 3'd0);
            default: read_mapped = 1'b0;
        endcase
    end

    always_comb begin
        case (command_address[8:5])
            4'd0:    write_accepted = (write_value[31:17] == {15{write_value[17]}});
            4'd1:    write_accepted = (write_value[31:18] == 14'd0);
            4'd2:    write_accepted = ({26'd0, command_address[5:0]} < TAPS) & (write_value[31:17] == {15{write_value[17]}});
            4'd3:    write_accepted = ({26'd0, command_address[5:0]} < TAPS) & (write_value[31:17] == {15{write_value[17]}});
            4'd4:    write_accepted = (write_value[31:17] == {15{write_value[17]}});
            4'd5:    write_accepted = (write_value[31:17] == {15{write_value[17]}});
            4'd6:    write_accepted = (write_value[31:6] == 26'd0);
            4'd7:    write_accepted = (write_value[31:6] == 26'd0);
            4'd8: begin
                case (command_address[4:0])
                    5'd0:    write_accepted = (write_value <= 32'd7);
                    5'd1:    write_accepted = (write_value >= 32'd64) & (write_value <= 32'd1024);
                    5'd2:    write_accepted = (write_value >= 32'd1) & (write_value <= 32'd64);
                    5'd3:    write_accepted = (write_value >= 32'd1) & (write_value <= 32'd16);
                    5'd4:    write_accepted = (write_value <= 32'd15);
                    5'd5:    write_accepted = (write_value <= 32'd15);
                    5'd6:    write_accepted = (write_value <= 32'd15);
                    default: write_accepted = 1'b0;
                endcase
            end
            default: write_accepted = 1'b0;
        endcase
    end

    // ----------------------------------------------------------------
    // Parser
    // ----------------------------------------------------------------
    state_t      state;
    state_t      state_next;
    logic [14:0] header;
    logic        response_start;
    logic        response_done;
    logic        accepting;

    always_comb begin
        state_next = state;
        case (state)
            STATE_HEADER: begin
                if (word_taken) begin
                    if (word[15:14] == OPERATION_WRITE) begin
                        state_next = STATE_DATA_HIGH;
                    end else if ((word[15:14] == OPERATION_READ) & read_mapped) begin
                        state_next = STATE_REQUEST;
                    end else begin
                        state_next = STATE_REFUSE;
                    end
                end
            end
            STATE_DATA_HIGH: begin
                if (word_taken) begin
                    state_next = STATE_DATA_LOW;
                end
            end
            STATE_DATA_LOW: begin
                if (word_taken) begin
                    if (write_accepted) begin
                        state_next = STATE_REQUEST;
                    end else begin
                        state_next = STATE_REFUSE;
                    end
                end
            end
            STATE_REQUEST: begin
                if (request & acknowledge_synchronized) begin
                    state_next = STATE_RESPONSE;
                end
            end
            STATE_REFUSE: begin
                state_next = STATE_RESPONSE;
            end
            default: begin
                if (response_done) begin
                    state_next = STATE_HEADER;
                end
            end
        endcase
    end

    assign accepting      = (state_next == STATE_HEADER) | (state_next == STATE_DATA_HIGH) | (state_next == STATE_DATA_LOW);
    assign response_start = (state == STATE_REFUSE) | ((state == STATE_REQUEST) & request & acknowledge_synchronized);

    always_ff @(posedge fab_clk) begin
        if (reset) begin
            state <= STATE_HEADER;
        end else begin
            state <= state_next;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (reset_early | reset | core_reset_early | core_reset) begin
            cfg_in_ready <= 1'b0;
        end else begin
            cfg_in_ready <= accepting & ~cfg_in_ready;
        end
    end

    // ----------------------------------------------------------------
    // Command registers
    // ----------------------------------------------------------------
    // No reset, so that a fabric reset leaves the command in place while
    // the core may still sample it.
    always_ff @(posedge fab_clk) begin
        if ((state == STATE_HEADER) & word_taken) begin
            header          <= {word[15:10], word[8:0]};
            command_write   <= (word[15:14] == OPERATION_WRITE);
            command_address <= word[8:0];
        end
        if ((state == STATE_DATA_HIGH) & word_taken) begin
            command_data[31:16] <= word;
        end
        if ((state == STATE_DATA_LOW) & word_taken) begin
            command_data[15:0] <= word;
        end
    end

    // ----------------------------------------------------------------
    // Four-phase request
    // ----------------------------------------------------------------
    always_ff @(posedge fab_clk) begin
        if (reset) begin
            request <= 1'b0;
        end else if (request) begin
            request <= ~acknowledge_synchronized;
        end else begin
            request <= (state == STATE_REQUEST) & ~acknowledge_synchronized;
        end
    end

    // ----------------------------------------------------------------
    // Response builder
    // ----------------------------------------------------------------
    logic [31:0] response_data;
    logic [15:0] response_stamp;
    logic [1:0]  word_index;
    logic [15:0] next_word;

    always_ff @(posedge fab_clk) begin
        if (response_start) begin
            if ((state == STATE_REQUEST) & ~command_write) begin
                response_data <= read_data;
            end else begin
                response_data <= '0;
            end
            if (state == STATE_REQUEST) begin
                response_stamp <= stamp;
            end else begin
                response_stamp <= '0;
            end
        end
    end

    always_comb begin
        case (word_index)
            2'd0:    next_word = response_data[31:16];
            2'd1:    next_word = response_data[15:0];
            2'd2:    next_word = response_stamp;
            default: next_word = '0;
        endcase
    end

    // cfg_out_ready steers these registers in the same cycle
    always_ff @(posedge fab_clk) begin
        if (reset_early | reset) begin
            cfg_out_valid <= 1'b0;
        end else if (response_start) begin
            cfg_out_valid <= 1'b1;
        end else if (cfg_out_ready & (word_index == 2'd3)) begin
            cfg_out_valid <= 1'b0;
        end
    end

    always_ff @(posedge fab_clk) begin
        if (reset) begin
            cfg_out_data  <= '0;
            word_index    <= '0;
            response_done <= 1'b0;
        end else begin
            response_done <= cfg_out_valid & cfg_out_ready & (word_index == 2'd3);
            if (response_start) begin
                cfg_out_data <= {header[14:9], state == STATE_REFUSE, header[8:0]};
                word_index   <= '0;
            end else if (cfg_out_valid & cfg_out_ready) begin
                cfg_out_data <= next_word;
                word_index   <= word_index + 1'b1;
            end
        end
    end

endmodule

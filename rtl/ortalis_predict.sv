// ------------------------------------------------------------------
// ortalis_predict.sv  Sample delay line and FIR prediction
// ------------------------------------------------------------------
module ortalis_predict #(
    parameter int TAPS = ortalis_pkg::TAPS
) (
    input  logic                   core_clk,
    input  logic signed [13:0]     sample,
    input  logic [TAPS:1][23:0]    accumulator,
    output logic [TAPS:1][13:0]    delay_line,
    output logic signed [13:0]     prediction
);

    // ----------------------------------------------------------------
    // Sizes
    // ----------------------------------------------------------------
    // The tree keeps four levels for any TAPS up to 16, so the prediction
    // stays at p + 10 whatever the tap count.
    localparam int TREE_1 = (TAPS + 1) / 2;
    localparam int TREE_2 = (TAPS + 3) / 4;
    localparam int TREE_3 = (TAPS + 7) / 8;
    localparam int TREE_4 = (TAPS + 15) / 16;

    // Sign-extension bias of the seven Booth rows, -2^19 * (4^7 - 1) / 3
    localparam logic [31:0] BOOTH_BIAS = 32'h5558_0000;

    // ----------------------------------------------------------------
    // Delay line, y[p-k] after edge p + 2
    // ----------------------------------------------------------------
    always_ff @(posedge core_clk) begin
        delay_line[1] <= sample;
        for (int k = 2; k <= TAPS; k++) begin
            delay_line[k] <= delay_line[k - 1];
        end
    end

    // ----------------------------------------------------------------
    // Multiplier stage A, p + 3
    // ----------------------------------------------------------------
    // The coefficient is the top 18 bits of the accumulator.
    logic [TAPS:1][31:0] compressed_sum;
    logic [TAPS:1][31:0] compressed_carry;

    for (genvar k = 1; k <= TAPS; k++) begin : g_multiplier
        logic [6:0]       booth_one;
        logic [6:0]       booth_two;
        logic [6:0]       booth_negative;
        logic [7:0][31:0] row;
        logic [31:0]      first_sum;
        logic [31:0]      first_majority;
        logic [31:0]      first_carry;
        logic [31:0]      second_sum;
        logic [31:0]      second_majority;
        logic [31:0]      second_carry;
        logic [31:0]      third_sum;
        logic [31:0]      third_majority;
        logic [31:0]      third_carry;
        logic [31:0]      fourth_sum;
        logic [31:0]      fourth_majority;
        logic [31:0]      fourth_carry;
        logic [31:0]      fifth_sum;
        logic [31:0]      fifth_majority;
        logic [31:0]      fifth_carry;
        logic [31:0]      sixth_sum;
        logic [31:0]      sixth_majority;

        // Radix-4 Booth rows of the sample
        for (genvar i = 0; i < 7; i++) begin : g_row
            logic [2:0]  triplet;
            logic [18:0] selected;
            logic [19:0] signed_row;

            if (i == 0) begin : g_first
                assign triplet = {delay_line[k][1:0], 1'b0};
            end else begin : g_next
                assign triplet = delay_line[k][2 * i + 1 : 2 * i - 1];
            end

            assign booth_one[i]      = triplet[1] ^ triplet[0];
            assign booth_two[i]      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
            assign booth_negative[i] = triplet[2];

            assign selected   = booth_one[i] ? {accumulator[k][23], accumulator[k][23:6]} : (booth_two[i] ? {accumulator[k][23:6], 1'b0} : 19'd0);
            assign signed_row = booth_negative[i] ? ~{selected[18], selected} : {selected[18], selected};
            assign row[i]     = {12'd0, ~signed_row[19], signed_row[18:0]} << (2 * i);
        end

        // Bias and the +1 of each negated row
        assign row[7] = BOOTH_BIAS | {19'd0, booth_negative[6], 1'b0, booth_negative[5], 1'b0, booth_negative[4], 1'b0, booth_negative[3], 1'b0, booth_negative[2], 1'b0, booth_negative[1], 1'b0, booth_negative[0]};

        // 3:2 compression, rows 0 to 2 and 3 to 5
        assign first_sum       = row[0] ^ row[1] ^ row[2];
        assign first_majority  = (row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2]);
        assign first_carry     = first_majority << 1;
        assign second_sum      = row[3] ^ row[4] ^ row[5];
        assign second_majority = (row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5]);
        assign second_carry    = second_majority << 1;

        // 3:2 compression, six rows to four
        assign third_sum       = first_sum ^ first_carry ^ second_sum;
        assign third_majority  = (first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum);
        assign third_carry     = third_majority << 1;
        assign fourth_sum      = second_carry ^ row[6] ^ row[7];
        assign fourth_majority = (second_carry & row[6]) | (second_carry & row[7]) | (row[6] & row[7]);
        assign fourth_carry    = fourth_majority << 1;

        // 3:2 compression, four rows to three
        assign fifth_sum       = third_sum ^ third_carry ^ fourth_sum;
        assign fifth_majority  = (third_sum & third_carry) | (third_sum & fourth_sum) | (third_carry & fourth_sum);
        assign fifth_carry     = fifth_majority << 1;

        // 3:2 compression, three rows to two
        assign sixth_sum       = fifth_sum ^ fifth_carry ^ fourth_carry;
        assign sixth_majority  = (fifth_sum & fifth_carry) | (fifth_sum & fourth_carry) | (fifth_carry & fourth_carry);

        assign compressed_sum[k]   = sixth_sum;
        assign compressed_carry[k] = sixth_majority << 1;
    end

    logic [TAPS:1][31:0] partial_sum;
    logic [TAPS:1][31:0] partial_carry;

    always_ff @(posedge core_clk) begin
        for (int k = 1; k <= TAPS; k++) begin
            partial_sum[k]   <= compressed_sum[k];
            partial_carry[k] <= compressed_carry[k];
        end
    end

    // ----------------------------------------------------------------
    // Tap products, p + 4
    // ----------------------------------------------------------------
    logic [TAPS:1][31:0] product;

    always_ff @(posedge core_clk) begin
        for (int k = 1; k <= TAPS; k++) begin
            product[k] <= partial_sum[k] + partial_carry[k];
        end
    end

    // ----------------------------------------------------------------
    // Adder tree, p + 5 to p + 8
    // ----------------------------------------------------------------
    // Entry j of level L sums the products of taps 2^L * j + 1 to
    // 2^L * (j + 1), and its register belongs to the band of the first.
    logic [TREE_1-1:0][32:0] tree_1;
    logic [TREE_2-1:0][33:0] tree_2;
    logic [TREE_3-1:0][34:0] tree_3;
    logic [TREE_4-1:0][35:0] tree_4;

    for (genvar j = 0; j < TREE_1; j++) begin : g_tree_1
        if (2 * j + 2 <= TAPS) begin : g_pair
            always_ff @(posedge core_clk) begin
                tree_1[j] <= 33'(signed'(product[2 * j + 1])) + 33'(signed'(product[2 * j + 2]));
            end
        end else begin : g_single
            always_ff @(posedge core_clk) begin
                tree_1[j] <= 33'(signed'(product[2 * j + 1]));
            end
        end
    end

    for (genvar j = 0; j < TREE_2; j++) begin : g_tree_2
        if (2 * j + 1 < TREE_1) begin : g_pair
            always_ff @(posedge core_clk) begin
                tree_2[j] <= 34'(signed'(tree_1[2 * j])) + 34'(signed'(tree_1[2 * j + 1]));
            end
        end else begin : g_single
            always_ff @(posedge core_clk) begin
                tree_2[j] <= 34'(signed'(tree_1[2 * j]));
            end
        end
    end

    for (genvar j = 0; j < TREE_3; j++) begin : g_tree_3
        if (2 * j + 1 < TREE_2) begin : g_pair
            always_ff @(posedge core_clk) begin
                tree_3[j] <= 35'(signed'(tree_2[2 * j])) + 35'(signed'(tree_2[2 * j + 1]));
            end
        end else begin : g_single
            always_ff @(posedge core_clk) begin
                tree_3[j] <= 35'(signed'(tree_2[2 * j]));
            end
        end
    end

    for (genvar j = 0; j < TREE_4; j++) begin : g_tree_4
        if (2 * j + 1 < TREE_3) begin : g_pair
            always_ff @(posedge core_clk) begin
                tree_4[j] <= 36'(signed'(tree_3[2 * j])) + 36'(signed'(tree_3[2 * j + 1]));
            end
        end else begin : g_single
            always_ff @(posedge core_clk) begin
                tree_4[j] <= 36'(signed'(tree_3[2 * j]));
            end
        end
    end

    // ----------------------------------------------------------------
    // Rounding at bit 16, p + 9
    // ----------------------------------------------------------------
    logic signed [19:0] rounded;

    always_ff @(posedge core_clk) begin
        rounded <= tree_4[0][35:16] + 20'(tree_4[0][15]);
    end

    // ----------------------------------------------------------------
    // Saturation, p + 10
    // ----------------------------------------------------------------
    logic overflow;

    assign overflow = (rounded[19:13] != {7{rounded[19]}});

    always_ff @(posedge core_clk) begin
        if (overflow) begin
            prediction <= {rounded[19], {13{~rounded[19]}}};
        end else begin
            prediction <= rounded[13:0];
        end
    end

endmodule

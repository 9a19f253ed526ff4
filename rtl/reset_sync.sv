// ------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with early and late outputs
// ------------------------------------------------------------------
module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_early,
    output logic reset
);

    logic synchronized_n;
    logic delayed_n;

    // Both edges of the pin pass the synchronizer
    sync_cell u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (synchronized_n)
    );

    always_ff @(posedge clk) begin
        delayed_n <= synchronized_n;
    end

    // Scan test drives the resets straight from the pin
    assign reset_early = test_mode ? ~rst_n : ~synchronized_n;
    assign reset       = test_mode ? ~rst_n : ~delayed_n;

endmodule

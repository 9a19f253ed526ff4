// ------------------------------------------------------------------
// ortalis_pkg.sv  Shared sizes and address regions
// ------------------------------------------------------------------
package ortalis_pkg;

    // Predictor size
    localparam int TAPS = 8;

    // Address regions, access_address[8:6]
    localparam logic [2:0] REGION_SEGMENT     = 3'd0;
    localparam logic [2:0] REGION_COEFFICIENT = 3'd1;
    localparam logic [2:0] REGION_LEVEL       = 3'd2;
    localparam logic [2:0] REGION_SEQUENCE    = 3'd3;
    localparam logic [2:0] REGION_CONTROL     = 3'd4;

    // Control registers, access_address[2:0]
    localparam logic [2:0] CONTROL_ENABLES    = 3'd0;
    localparam logic [2:0] CONTROL_PERIOD     = 3'd1;
    localparam logic [2:0] CONTROL_LENGTH     = 3'd2;
    localparam logic [2:0] CONTROL_DELAY      = 3'd3;
    localparam logic [2:0] CONTROL_LMS_SHIFT  = 3'd4;
    localparam logic [2:0] CONTROL_OFFSET     = 3'd5;
    localparam logic [2:0] CONTROL_GAIN       = 3'd6;
    localparam logic [2:0] CONTROL_STATUS     = 3'd7;

endpackage

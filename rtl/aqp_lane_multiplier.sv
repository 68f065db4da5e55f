// Carry-save multiply and add: partial products reduced to a few rows, which the caller
// registers and adds in a later stage

module aqp_lane_multiplier #(
    parameter int MULTIPLICAND_WIDTH = 16,
    parameter int MULTIPLIER_WIDTH   = 16,
    parameter int WIDTH              = 32,
    parameter int OUTPUTS            = 2
) (
    input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
    input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
    input  logic [WIDTH-1:0]              addend,
    output logic [OUTPUTS-1:0][WIDTH-1:0] rows
);

    logic [MULTIPLIER_WIDTH:0][WIDTH-1:0] products;

    always_comb begin
        for (int row = 0; row < MULTIPLIER_WIDTH; row++)
            products[row] = multiplier[row] ? WIDTH'(multiplicand) << row : '0;
        products[MULTIPLIER_WIDTH] = addend;
    end

    aqp_lane_compressor #(
        .WIDTH   (WIDTH),
        .INPUTS  (MULTIPLIER_WIDTH + 1),
        .OUTPUTS (OUTPUTS)
    ) u_compressor (
        .rows_in  (products),
        .rows_out (rows)
    );

endmodule

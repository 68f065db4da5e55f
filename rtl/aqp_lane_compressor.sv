// Carry-save reduction of rows by 3:2 adders, down to a given number of rows

module aqp_lane_compressor #(
    parameter int WIDTH   = 32,
    parameter int INPUTS  = 3,
    parameter int OUTPUTS = 2
) (
    input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
    output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

    function automatic int rows_at(int level);
        int count = INPUTS;
        for (int step = 0; step < level; step++)
            count = count - count / 3;
        return count;
    endfunction

    function automatic int level_count();
        int levels = 0;
        while (rows_at(levels) > OUTPUTS)
            levels++;
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : tree
        localparam int COUNT = rows_at(level);

        logic [WIDTH-1:0] rows [COUNT];

        if (level == 0) begin : inputs
            for (genvar row = 0; row < INPUTS; row++) begin : copy
                assign rows[row] = rows_in[row];
            end
        end else begin : reduce
            localparam int ABOVE = rows_at(level - 1);
            localparam int GROUPS = ABOVE / 3;

            for (genvar group = 0; group < GROUPS; group++) begin : adder
                logic [WIDTH-1:0] first;
                logic [WIDTH-1:0] second;
                logic [WIDTH-1:0] third;

                assign first = tree[level - 1].rows[3 * group];
                assign second = tree[level - 1].rows[3 * group + 1];
                assign third = tree[level - 1].rows[3 * group + 2];
                assign rows[2 * group] = first ^ second ^ third;
                assign rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
            end

            for (genvar row = 3 * GROUPS; row < ABOVE; row++) begin : pass
                assign rows[row - GROUPS] = tree[level - 1].rows[row];
            end
        end
    end

    for (genvar row = 0; row < OUTPUTS; row++) begin : result
        assign rows_out[row] = tree[LEVELS].rows[row];
    end

endmodule

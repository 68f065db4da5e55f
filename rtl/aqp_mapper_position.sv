// Mapper group position in CTU z-scan order, skipping groups outside the frame
module aqp_mapper_position (
    input  logic       clk,
    input  logic       reset,

    input  logic       advance,
    input  logic       frame_end,
    input  logic [8:0] frame_width,
    input  logic [8:0] frame_height,

    output logic       frame_start,
    output logic [3:0] z_index
);

    // Groups of a CTU inside the frame, by z-index
    function automatic logic [15:0] group_mask(
        input logic       last_column,
        input logic       last_row,
        input logic [1:0] width_tail,
        input logic [1:0] height_tail
    );
        logic [3:0] column_ok;
        logic [3:0] row_ok;

        column_ok = (last_column && width_tail != 2'd0) ? (4'd1 << width_tail) - 4'd1 : 4'hf;
        row_ok = (last_row && height_tail != 2'd0) ? (4'd1 << height_tail) - 4'd1 : 4'hf;
        for (int index = 0; index < 16; index++) begin
            group_mask[index] = column_ok[{index[2], index[0]}] & row_ok[{index[3], index[1]}];
        end
    endfunction

    // Current group, and CTUs left to the east and south
    logic        first_pending;
    logic [3:0]  z;
    logic [15:0] remaining;
    logic [6:0]  columns_left;
    logic [6:0]  rows_left;
    logic [6:0]  last_column;
    logic [1:0]  width_tail;
    logic [1:0]  height_tail;

    // The group after the current one is worked out a cycle ahead, which
    // records one turn apart allow
    logic [3:0]  following_z;
    logic [15:0] following_remaining;
    logic [6:0]  following_columns;
    logic [6:0]  following_rows;
    logic [3:0]  lowest_z;
    logic [6:0]  next_columns;
    logic [6:0]  next_rows;

    always_comb begin
        lowest_z = 4'd0;
        for (int b = 15; b >= 0; b--) begin
            if (remaining[b]) begin
                lowest_z = 4'(b);
            end
        end
    end

    assign next_columns = (columns_left != 7'd0) ? columns_left - 7'd1 : last_column;
    assign next_rows = (columns_left != 7'd0) ? rows_left : rows_left - 7'd1;

    always_ff @(posedge clk) begin
        if (remaining != 16'd0) begin
            following_z <= lowest_z;
            following_remaining <= remaining & (remaining - 16'd1);
            following_columns <= columns_left;
            following_rows <= rows_left;
        end else begin
            following_z <= 4'd0;
            following_remaining <= group_mask(next_columns == 7'd0, next_rows == 7'd0, width_tail, height_tail) & 16'hfffe;
            following_columns <= next_columns;
            following_rows <= next_rows;
        end
    end

    // First CTU. A frame is at least four groups wide, so its second group is
    // always z-index 1.
    logic [8:0]  width_less_one;
    logic [8:0]  height_less_one;
    logic [15:0] first_mask;

    assign width_less_one = frame_width - 9'd1;
    assign height_less_one = frame_height - 9'd1;
    assign first_mask = group_mask(width_less_one[8:2] == 7'd0, height_less_one[8:2] == 7'd0, frame_width[1:0], frame_height[1:0]);

    always_ff @(posedge clk) begin
        if (reset) begin
            first_pending <= 1'b1;
            z <= 4'd0;
            remaining <= 16'd0;
            columns_left <= 7'd0;
            rows_left <= 7'd0;
            last_column <= 7'd0;
            width_tail <= 2'd0;
            height_tail <= 2'd0;
        end else if (advance) begin
            if (frame_end) begin
                first_pending <= 1'b1;
                z <= 4'd0;
            end else if (first_pending) begin
                first_pending <= 1'b0;
                z <= 4'd1;
                remaining <= first_mask & 16'hfffc;
                columns_left <= width_less_one[8:2];
                rows_left <= height_less_one[8:2];
                last_column <= width_less_one[8:2];
                width_tail <= frame_width[1:0];
                height_tail <= frame_height[1:0];
            end else begin
                z <= following_z;
                remaining <= following_remaining;
                columns_left <= following_columns;
                rows_left <= following_rows;
            end
        end
    end

    assign frame_start = first_pending;
    assign z_index = z;

endmodule

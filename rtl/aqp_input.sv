// The statistics beat is captured straight from the pins and offered to the
// lanes and the mapper for the one cycle after its acceptance edge. stat_ready
// is decided a cycle ahead, for turn boundaries only, from the admission state
// of every unit that a beat may feed. The router drops records for absent or
// disabled lanes and the second of two records for one destination.
module aqp_input #(
    parameter int LANES = 2
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       reset_early,

    input  logic                       stat_valid,
    output logic                       stat_ready,
    input  logic [175:0]               stat_data,

    input  logic [1:0]                 lane_enable,
    input  logic [LANES-1:0]           lane_ok,
    input  logic [LANES-1:0]           lane_swept,
    input  logic [LANES-1:0][1:0][9:0] window_row_limit,
    input  logic [LANES-1:0][1:0][9:0] window_column_limit,
    input  logic [LANES-1:0][1:0]      window_row_full,
    input  logic [LANES-1:0][8:0]      wrap_column,
    input  logic                       mapper_ok,

    output logic [LANES-1:0]           lane_record_valid,
    output logic [LANES-1:0][87:0]     lane_record,
    output logic                       mapper_record_valid,
    output logic [87:0]                mapper_record,
    output logic [1:0]                 dropped_count
);

    localparam logic [1:0] DEST_MAPPER = 2'd3;
    localparam logic [1:0] STEP_JUMP = 2'd2;
    localparam logic [4:0] DRAIN_TURN = 5'd29;

    // Capture at the pins
    logic [175:0] beat;
    logic         beat_valid;

    always_ff @(posedge clk) begin
        beat <= stat_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= stat_valid & stat_ready;
        end
    end

    // Slots and destinations
    logic [87:0] slot0;
    logic [87:0] slot1;
    logic [1:0]  dest0;
    logic [1:0]  dest1;
    logic [1:0]  step0;
    logic [1:0]  step1;
    logic [1:0]  lane_open;

    assign slot0 = beat[87:0];
    assign slot1 = beat[175:88];
    assign dest0 = slot0[83:82];
    assign dest1 = slot1[83:82];
    assign step0 = slot0[85:84];
    assign step1 = slot1[85:84];
    assign lane_open = (LANES > 1) ? lane_enable : {1'b0, lane_enable[0]};

    // Window check of a jump target, the same as the lane's own check
    function automatic logic window_safe(
        input logic [9:0] row,
        input logic [8:0] column,
        input logic [9:0] row_limit,
        input logic [9:0] column_limit,
        input logic       row_full,
        input logic       wrapped
    );
        logic column_safe;

        column_safe = row_full || {1'b0, column} < column_limit;
        window_safe = row < row_limit
            || (row == row_limit && column_safe)
            || (row == row_limit + 10'd1 && (wrapped ? row_full : column_safe));
    endfunction

    // Lane routes
    logic [LANES-1:0] lane_jump;
    logic [LANES-1:0] lane_unsafe_jump;
    logic [LANES-1:0] lane_last;

    for (genvar l = 0; l < LANES; l++) begin : route
        localparam logic [1:0] DEST = 2'(l + 1);

        logic [8:0] target_x;
        logic [8:0] target_y;
        logic       target_wrap;
        logic [1:0] safe_here;
        logic [1:0] safe_wrapped;

        assign lane_record_valid[l] = beat_valid & lane_open[l] & (dest0 == DEST || dest1 == DEST);
        assign lane_record[l] = (dest0 == DEST) ? slot0 : slot1;
        assign lane_jump[l] = lane_record_valid[l] & (((dest0 == DEST) ? step0 : step1) == STEP_JUMP);
        assign lane_last[l] = lane_record_valid[l] & ((dest0 == DEST) ? slot0[87] : slot1[87]);

        // Target plus three groups, checked for both cases of the wrap
        assign target_x = (dest0 == DEST) ? slot0[8:0] : slot1[8:0];
        assign target_y = (dest0 == DEST) ? slot0[22:14] : slot1[22:14];
        assign target_wrap = target_x >= wrap_column[l];

        for (genvar parity = 0; parity < 2; parity++) begin : check
            assign safe_here[parity] = window_safe({1'b0, target_y}, target_x,
                window_row_limit[l][parity], window_column_limit[l][parity], window_row_full[l][parity], 1'b0);
            assign safe_wrapped[parity] = window_safe({1'b0, target_y} + 10'd1, 9'd0,
                window_row_limit[l][parity], window_column_limit[l][parity], window_row_full[l][parity], 1'b1);
        end

        assign lane_unsafe_jump[l] = lane_jump[l] & (target_wrap ? safe_wrapped != 2'b11 : safe_here != 2'b11);
    end

    // Mapper route
    assign mapper_record_valid = beat_valid & (dest0 == DEST_MAPPER || dest1 == DEST_MAPPER);
    assign mapper_record = (dest0 == DEST_MAPPER) ? slot0 : slot1;

    // Dropped records
    logic slot0_lane;
    logic slot1_lane;
    logic slot0_drop;
    logic slot1_drop;

    assign slot0_lane = dest0[0] ^ dest0[1];
    assign slot1_lane = dest1[0] ^ dest1[1];
    assign slot0_drop = beat_valid & slot0_lane & ~lane_open[dest0[1]];
    assign slot1_drop = beat_valid & (dest1 != 2'd0) & ((dest1 == dest0) || (slot1_lane && !lane_open[dest1[1]]));
    assign dropped_count = {1'b0, slot0_drop} + {1'b0, slot1_drop};

    // Turn phase and shared drain turns
    logic       phase;
    logic [4:0] turn;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 1'b0;
            turn <= 5'd0;
        end else begin
            phase <= ~phase;
            if (phase) begin
                turn <= (turn == DRAIN_TURN) ? 5'd0 : turn + 5'd1;
            end
        end
    end

    // Two boundaries held after a jump whose target fails the window check,
    // until lane_ok has seen the new position. A safe jump needs no hold. The
    // boundary after a pass's last record is held as well, because the lane
    // learns of it too late to lower lane_ok for that boundary.
    logic       jump_now;
    logic       last_now;
    logic [1:0] jump_delay;

    assign jump_now = |lane_unsafe_jump;
    assign last_now = |lane_last;

    always_ff @(posedge clk) begin
        if (reset) begin
            jump_delay <= 2'd0;
        end else begin
            jump_delay <= {jump_delay[0], jump_now};
        end
    end

    // Admission
    logic lanes_ready;
    logic admit;

    assign lanes_ready = &(lane_ok | ~lane_open[LANES-1:0]);
    assign admit = ~reset & ~phase & (turn != DRAIN_TURN) & lanes_ready & (&lane_swept) & mapper_ok & ~jump_now & ~jump_delay[1] & ~last_now;

    always_ff @(posedge clk) begin
        if (reset_early) begin
            stat_ready <= 1'b0;
        end else begin
            stat_ready <= admit;
        end
    end

endmodule

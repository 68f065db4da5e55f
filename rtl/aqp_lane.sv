// The lane adds each record's propagated amount, split bilinearly over four groups, into the
// window of its reference frame: four banks used as circular buffers of 256 words, with rows
// laid out ceil(W / 16) words apart. Every update takes exactly 17 cycles from acceptance to its
// bank write, and when the next record reads the same word a cycle before that write, the pending
// word replaces its read word. The even and the odd rows drain as two streams of finished words in
// every slot without an update, and admission keeps each write clear of words not yet drained.

module aqp_lane (
    input  logic            clk,
    input  logic            reset,
    input  logic            scan_en,
    input  logic            record_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [87:0]     record,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [8:0]      frame_width,
    input  logic [8:0]      frame_height,
    output logic            lane_ok,
    output logic            swept,
    output logic            drain_valid,
    output logic [511:0]    drain_words,
    output logic            drain_even,
    output logic            drain_odd,
    output logic            drain_last,
    input  logic            drain_credit,
    output logic [1:0][9:0] window_row_limit,
    output logic [1:0][9:0] window_column_limit,
    output logic [1:0]      window_row_full,
    output logic [8:0]      wrap_column
);

    typedef struct packed {
        logic [1:0][7:0] row_base;
        logic [1:0][4:0] column_word;
        logic [1:0][2:0] column_field;
        logic [3:0]      active;
        logic            column_odd;
        logic            row_odd;
        logic            drain_last;
    } slot_t;

    // Newest word that the records up to (row, column) can reach, against the limit of one row
    // parity. Row R + 1 is column-limited too, except after a wrap, where the records still at the
    // end of the row before reach its last column word.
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

    // Turn phase and valid pipeline
    logic        phase;
    logic        valid_e1;
    logic [15:2] update_stage;
    logic [15:2] drain_stage;
    logic [15:2] slot_stage;
    logic        drain_take;

    always_ff @(posedge clk) begin
        if (reset)
            phase <= 1'b0;
        else
            phase <= ~phase;
    end

    assign slot_stage = update_stage | drain_stage;

    // Clock gates. A record meets the even stages on boundary edges and the odd stages between
    // them, so the stages are gated in groups by parity.
    logic clock_record;
    logic clock_arith_even;
    logic clock_arith_odd;
    logic clock_bank_even;
    logic clock_bank_odd;
    logic arith_even_enable;
    logic arith_odd_enable;
    logic sweeping;

    assign arith_even_enable = valid_e1 | drain_take
        | slot_stage[3] | slot_stage[5] | slot_stage[7] | slot_stage[9] | slot_stage[11];
    assign arith_odd_enable = slot_stage[2] | slot_stage[4] | slot_stage[6]
        | slot_stage[8] | slot_stage[10] | slot_stage[12];

    aqp_clock_gate u_gate_record (
        .clk       (clk),
        .enable    (record_valid),
        .scan_en   (scan_en),
        .gated_clk (clock_record)
    );

    aqp_clock_gate u_gate_arith_even (
        .clk       (clk),
        .enable    (arith_even_enable),
        .scan_en   (scan_en),
        .gated_clk (clock_arith_even)
    );

    aqp_clock_gate u_gate_arith_odd (
        .clk       (clk),
        .enable    (arith_odd_enable),
        .scan_en   (scan_en),
        .gated_clk (clock_arith_odd)
    );

    aqp_clock_gate u_gate_bank_even (
        .clk       (clk),
        .enable    (slot_stage[13] | slot_stage[15] | sweeping),
        .scan_en   (scan_en),
        .gated_clk (clock_bank_even)
    );

    aqp_clock_gate u_gate_bank_odd (
        .clk       (clk),
        .enable    (slot_stage[14]),
        .scan_en   (scan_en),
        .gated_clk (clock_bank_odd)
    );

    // E1 record copy
    logic [13:0] intra_e1;
    logic [13:0] inter_e1;
    logic [10:0] vector_x_e1;
    logic [8:0]  vector_y_e1;
    logic [5:0]  weight_e1;
    logic [15:0] propagate_e1;
    logic [1:0]  step_e1;
    logic        share_e1;
    logic        last_e1;
    logic        update_e1;

    always_ff @(posedge clk) begin
        if (reset)
            valid_e1 <= 1'b0;
        else
            valid_e1 <= record_valid;
    end

    always_ff @(posedge clock_record) begin
        intra_e1 <= record[13:0];
        inter_e1 <= record[27:14];
        vector_x_e1 <= record[38:28];
        vector_y_e1 <= record[47:39];
        weight_e1 <= record[53:48];
        propagate_e1 <= record[69:54];
        step_e1 <= record[85:84];
        share_e1 <= record[86];
        last_e1 <= record[87];
    end

    // A jump record carries no update, so its slot is free for a drain.
    assign update_e1 = valid_e1 && step_e1 != 2'd2;

    // Cost terms
    logic [14:0] intra_less_inter;
    logic [13:0] difference;
    logic [16:0] total;
    logic [6:0]  factor;

    assign intra_less_inter = {1'b0, intra_e1} - {1'b0, inter_e1};
    assign difference = intra_less_inter[14] ? 14'd0 : intra_less_inter[13:0];
    assign total = {3'b000, intra_e1} + {1'b0, propagate_e1};
    assign factor = share_e1 ? 7'd64 - {1'b0, weight_e1} : {1'b0, weight_e1};

    // Normalisation of intra
    logic [13:0] normal;
    logic [3:0]  normal_shift;

    always_comb begin
        normal = intra_e1;
        normal_shift = '0;
        if (normal[13:6] == '0) begin
            normal = normal << 8;
            normal_shift[3] = 1'b1;
        end
        if (normal[13:10] == '0) begin
            normal = normal << 4;
            normal_shift[2] = 1'b1;
        end
        if (normal[13:12] == '0) begin
            normal = normal << 2;
            normal_shift[1] = 1'b1;
        end
        if (!normal[13]) begin
            normal = normal << 1;
            normal_shift[0] = 1'b1;
        end
    end

    // Position
    logic       pass_open;
    logic       finishing;
    logic [8:0] position_x;
    logic [8:0] position_y;
    logic [8:0] width;
    logic [8:0] height;
    logic [4:0] stride;
    logic [4:0] last_column;
    logic [8:0] base_x;
    logic [8:0] base_y;
    logic [8:0] following_x;
    logic [8:0] following_y;
    logic       row_end;
    logic [8:0] next_x;
    logic [8:0] next_y;
    logic [10:0] horizontal;
    logic [10:0] vertical_rows;
    logic [10:0] column;
    logic [10:0] row;

    // The position only moves at boundaries, so its successor is registered in the cycle before.
    always_ff @(posedge clk) begin
        following_x <= position_x + 9'd1;
        following_y <= position_y + 9'd1;
        row_end <= pass_open && position_x + 9'd1 == width;
    end

    assign base_x = pass_open ? position_x : 9'd0;
    assign base_y = pass_open ? position_y : 9'd0;

    always_comb begin
        case (step_e1)
            2'd1: begin
                next_x = row_end ? 9'd0 : pass_open ? following_x : 9'd1;
                next_y = row_end ? following_y : base_y;
            end
            2'd2: begin
                next_x = intra_e1[8:0];
                next_y = inter_e1[8:0];
            end
            default: begin
                next_x = base_x;
                next_y = base_y;
            end
        endcase
    end

    // Reference position, added for every candidate position and then selected
    assign horizontal = {{5{vector_x_e1[10]}}, vector_x_e1[10:5]};
    assign vertical_rows = {{7{vector_y_e1[8]}}, vector_y_e1[8:5]};

    always_comb begin
        logic [10:0] column_here;
        logic [10:0] column_following;
        logic [10:0] row_here;
        logic [10:0] row_following;

        column_here = {2'b00, base_x} + horizontal;
        column_following = {2'b00, following_x} + horizontal;
        row_here = {2'b00, base_y} + vertical_rows;
        row_following = {2'b00, following_y} + vertical_rows;
        column = column_here;
        row = row_here;
        if (step_e1 == 2'd1) begin
            if (row_end) begin
                column = horizontal;
                row = row_following;
            end else if (pass_open) begin
                column = column_following;
            end else begin
                column = horizontal + 11'd1;
            end
        end
    end

    // Frame size. It follows the configuration while no pass is open, and the first record of a
    // pass fixes it.
    logic [4:0] frame_last_column;

    assign frame_last_column = 5'((frame_width - 9'd1) >> 4);

    always_ff @(posedge clk) begin
        if (!pass_open && !finishing) begin
            width <= frame_width;
            height <= frame_height;
            last_column <= frame_last_column;
            stride <= frame_last_column + 5'd1;
        end
    end

    // Drain streams, one per row parity. Each keeps its oldest undrained word as a row pair and
    // a column word, and that word's bank address.
    logic            finish_ready;
    logic [1:0][7:0] head_pair;
    logic [1:0][4:0] head_column;
    logic [1:0][7:0] head_address;
    logic [1:0]      stream_due;
    logic [1:0]      stream_final;
    logic [1:0]      drain_streams;
    logic            drain_final;
    logic [3:0]      credits;

    // Stream state moves only at boundaries, so the decision terms are registered a cycle early.
    // A word is finished once the lane has passed column 16c + 47 of row r + 8.
    always_ff @(posedge clk) begin
        for (int parity = 0; parity < 2; parity++) begin
            logic [8:0] head_row;
            logic [9:0] reach_row;
            logic [9:0] reach_column;
            logic       in_frame;
            logic       finished;

            head_row = {head_pair[parity], 1'(parity)};
            reach_row = {1'b0, head_pair[parity] + 8'd4, 1'(parity)};
            reach_column = {1'b0, head_column[parity] + 5'd3, 4'd0};
            in_frame = head_row < height;
            finished = finish_ready
                || {1'b0, position_y} > reach_row
                || ({1'b0, position_y} == reach_row && {1'b0, position_x} >= reach_column);
            if (reset)
                stream_due[parity] <= 1'b0;
            else
                stream_due[parity] <= (pass_open || finish_ready) && in_frame && finished;
            stream_final[parity] <= head_column[parity] == last_column
                && {1'b0, head_pair[parity] + 8'd1, 1'(parity)} >= {1'b0, height};
        end
    end

    // Credits count prop words. With one credit left only one stream drains, the even one first.
    assign drain_take = phase && !update_e1 && stream_due != 2'b00 && credits != 4'd0;
    assign drain_streams[0] = drain_take && stream_due[0];
    assign drain_streams[1] = drain_take && stream_due[1] && (credits > 4'd1 || !stream_due[0]);
    assign drain_final = finish_ready
        && (!stream_due[0] || (drain_streams[0] && stream_final[0]))
        && (!stream_due[1] || (drain_streams[1] && stream_final[1]));

    // Pass and stream state, updated at turn boundaries. A pass end releases the remaining words
    // one slot late (finish_ready), so that the last record's write lands before its word is read.
    always_ff @(posedge clk) begin
        if (reset) begin
            pass_open <= 1'b0;
            finishing <= 1'b0;
            finish_ready <= 1'b0;
            position_x <= '0;
            position_y <= '0;
            head_pair <= '0;
            head_column <= '0;
            head_address <= '0;
        end else if (phase) begin
            finish_ready <= finishing;
            if (valid_e1) begin
                position_x <= next_x;
                position_y <= next_y;
                pass_open <= !last_e1;
                if (last_e1)
                    finishing <= 1'b1;
            end
            if (drain_take) begin
                for (int parity = 0; parity < 2; parity++) begin
                    if (drain_streams[parity]) begin
                        head_address[parity] <= head_address[parity] + 8'd1;
                        if (head_column[parity] == last_column) begin
                            head_column[parity] <= '0;
                            head_pair[parity] <= head_pair[parity] + 8'd1;
                        end else begin
                            head_column[parity] <= head_column[parity] + 5'd1;
                        end
                    end
                end
                if (drain_final) begin
                    finishing <= 1'b0;
                    finish_ready <= 1'b0;
                    head_pair <= '0;
                    head_column <= '0;
                    head_address <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset)
            credits <= 4'd8;
        else
            credits <= credits + 4'(drain_credit) - 4'(drain_streams[0]) - 4'(drain_streams[1]);
    end

    // Admission window. Each stream's limit is its oldest undrained word plus 255, as a row pair
    // and a column word, starting from 255 div S and 255 mod S.
    logic [1:0][8:0] limit_pair;
    logic [1:0][4:0] limit_column;
    logic [8:0]      start_pair;
    logic [4:0]      start_column;

    always_comb begin
        start_pair = 9'd255;
        start_column = 5'd0;
        for (int words = 2; words <= 30; words++) begin
            if (frame_last_column == 5'(words - 1)) begin
                start_pair = 9'(255 / words);
                start_column = 5'(255 % words);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int parity = 0; parity < 2; parity++) begin
            if (!pass_open && !finishing) begin
                limit_pair[parity] <= start_pair;
                limit_column[parity] <= start_column;
            end else if (drain_streams[parity]) begin
                if (limit_column[parity] == last_column) begin
                    limit_column[parity] <= '0;
                    limit_pair[parity] <= limit_pair[parity] + 9'd1;
                end else begin
                    limit_column[parity] <= limit_column[parity] + 5'd1;
                end
            end
        end
    end

    // Window bounds, also taken by the input for the jump check. The newest word that a record
    // on row R_p or R_p + 1 can reach is below the limit up to column X_p, and at every column
    // when the limit is a row end.
    always_ff @(posedge clk) begin
        for (int parity = 0; parity < 2; parity++) begin
            window_row_limit[parity] <= {limit_pair[parity], 1'b0} - (parity == 0 ? 10'd8 : 10'd7);
            window_column_limit[parity] <= limit_column[parity] < 5'd2 ? 10'd0
                : {1'b0, limit_column[parity], 4'd0} - 10'd19;
            window_row_full[parity] <= limit_column[parity] == last_column;
        end
        wrap_column <= width - 9'd3;
    end

    // Both cases of the three-group lead are checked, and the wrap picks one.
    logic       ahead_wrap;
    logic [1:0] safe_here;
    logic [1:0] safe_wrapped;
    logic       window_ok;

    assign ahead_wrap = position_x >= wrap_column;

    always_comb begin
        for (int parity = 0; parity < 2; parity++) begin
            safe_here[parity] = window_safe({1'b0, position_y}, position_x,
                window_row_limit[parity], window_column_limit[parity], window_row_full[parity], 1'b0);
            safe_wrapped[parity] = window_safe({1'b0, position_y} + 10'd1, 9'd0,
                window_row_limit[parity], window_column_limit[parity], window_row_full[parity], 1'b1);
        end
    end

    always_ff @(posedge clk)
        window_ok <= !pass_open || (ahead_wrap ? safe_wrapped == 2'b11 : safe_here == 2'b11);

    always_ff @(posedge clk) begin
        if (reset)
            lane_ok <= 1'b0;
        else
            lane_ok <= !sweeping && !finishing && !(valid_e1 && last_e1) && window_ok;
    end

    // A sweeping lane holds the stream even while it is disabled, because lane_enable may be
    // loaded from the ring before the sweep ends.
    always_ff @(posedge clk) begin
        if (reset)
            swept <= 1'b0;
        else
            swept <= !sweeping;
    end

    // Sweep after reset, all 256 words
    logic [7:0] sweep_address;

    always_ff @(posedge clk) begin
        if (reset) begin
            sweeping <= 1'b1;
            sweep_address <= '0;
        end else if (sweeping) begin
            sweeping <= sweep_address != 8'd255;
            sweep_address <= sweep_address + 8'd1;
        end
    end

    // Valid pipeline
    always_ff @(posedge clk) begin
        if (reset) begin
            update_stage <= '0;
            drain_stage <= '0;
        end else begin
            update_stage <= {update_stage[14:2], update_e1};
            drain_stage <= {drain_stage[14:2], drain_take};
        end
    end

    // Footprint in the banks. A record carries the row pair of each row parity until the stride
    // multiply at E4, and a drain carries its streams' bank addresses with column word 0.
    slot_t           footprint;
    logic [10:0]     column_e2;
    logic [10:0]     row_e2;
    logic [4:0]      fraction_x_e2;
    logic [4:0]      fraction_y_e2;
    logic [1:0][7:0] drain_address_e2;
    logic [1:0]      drain_streams_e2;
    logic            drain_last_e2;

    always_comb begin
        logic [1:0]      column_inside;
        logic [1:0]      row_inside;
        logic [1:0]      column_zero;
        logic [1:0]      row_zero;
        logic [1:0][4:0] column_word;
        logic [1:0][2:0] column_field;
        logic [1:0][7:0] row_pair;
        logic [3:0]      active;

        for (int parity = 0; parity < 2; parity++) begin
            logic        far_x;
            logic        far_y;
            logic [10:0] group_x;
            logic [10:0] group_y;

            far_x = column_e2[0] ^ parity[0];
            group_x = column_e2 + 11'(far_x);
            column_inside[parity] = !group_x[10] && group_x[9:0] < {1'b0, width};
            column_zero[parity] = far_x && fraction_x_e2 == '0;
            column_word[parity] = group_x[8:4];
            column_field[parity] = group_x[3:1];

            far_y = row_e2[0] ^ parity[0];
            group_y = row_e2 + 11'(far_y);
            row_inside[parity] = !group_y[10] && group_y[9:0] < {1'b0, height};
            row_zero[parity] = far_y && fraction_y_e2 == '0;
            row_pair[parity] = group_y[8:1];
        end

        for (int bank = 0; bank < 4; bank++)
            active[bank] = column_inside[bank % 2] && row_inside[bank / 2]
                && !column_zero[bank % 2] && !row_zero[bank / 2];

        footprint.row_base = drain_stage[2] ? drain_address_e2 : row_pair;
        footprint.column_word = drain_stage[2] ? '0 : column_word;
        footprint.column_field = column_field;
        footprint.active = drain_stage[2] ? {{2{drain_streams_e2[1]}}, {2{drain_streams_e2[0]}}} : active;
        footprint.column_odd = column_e2[0];
        footprint.row_odd = row_e2[0];
        footprint.drain_last = drain_stage[2] && drain_last_e2;
    end

    // Multipliers
    logic [13:0] difference_e2;
    logic [16:0] total_e2;
    logic [13:0] mantissa_e2;
    logic [13:0] mantissa_e3;
    logic [15:0] seed_e3;
    logic [15:0] seed_e4;
    logic [15:0] seed_e5;
    logic [1:0][30:0] numerator_rows;
    logic [1:0][30:0] numerator_rows_e3;
    logic [30:0] numerator_e4;
    logic [30:0] numerator_e5;
    logic [30:0] numerator_e6;
    logic [30:0] numerator_e7;
    logic [1:0][29:0] estimate_rows;
    logic [1:0][29:0] estimate_rows_e4;
    logic [16:0] error_e5;
    logic [1:0][31:0] reciprocal_rows;
    logic [1:0][31:0] reciprocal_rows_e6;
    logic [15:0] reciprocal_e7;
    logic [3:0][45:0] amount_rows;
    logic [3:0][45:0] amount_rows_e8;
    logic [1:0][45:0] amount_pair;
    logic [1:0][22:0] amount_high_e9;
    logic [7:0]  amount_low_e9;
    logic [29:0] product;
    logic [16:0] amount_e10;
    logic [1:0][22:0] scaled_rows;
    logic [1:0][22:0] scaled_rows_e11;
    logic [16:0] scaled_amount_e12;

    // The registers that feed the four part multipliers keep their own names, because the flow
    // clones them after placement and records each clone by name.
    (* keep *) logic [16:0] scaled_amount_e13;

    logic [15:0] seed;
    logic [3:0] shift_e2;
    logic [3:0] shift_e3;
    logic [3:0] shift_e4;
    logic [3:0] shift_e5;
    logic [3:0] shift_e6;
    logic [3:0] shift_e7;
    logic [3:0] shift_e8;
    logic [3:0] shift_e9;

    // Reciprocal seed, 2^16 / (1 + (index + 0.5) / 64) rounded to nearest
    always_comb begin
        seed = '0;
        for (int index = 0; index < 64; index++)
            if (mantissa_e2[12:7] == 6'(index))
                seed = 16'((2 ** 24 + 129 + 2 * index) / (258 + 4 * index));
    end

    // Numerator: (intra + propagate) x (intra - min)
    aqp_lane_multiplier #(
        .MULTIPLICAND_WIDTH (17),
        .MULTIPLIER_WIDTH   (14),
        .WIDTH              (31)
    ) u_numerator (
        .multiplicand (total_e2),
        .multiplier   (difference_e2),
        .addend       ('0),
        .rows         (numerator_rows)
    );

    // Newton step: xm x r0 - 1, so that the error term is a plain inversion
    aqp_lane_multiplier #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (14),
        .WIDTH              (30)
    ) u_estimate (
        .multiplicand (seed_e3),
        .multiplier   (mantissa_e3),
        .addend       ('1),
        .rows         (estimate_rows)
    );

    aqp_lane_multiplier #(
        .MULTIPLICAND_WIDTH (17),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (32)
    ) u_reciprocal (
        .multiplicand (error_e5),
        .multiplier   (seed_e5),
        .addend       ('0),
        .rows         (reciprocal_rows)
    );

    // Amount: numerator x reciprocal over three stages, then shifted down by 16 + k
    aqp_lane_multiplier #(
        .MULTIPLICAND_WIDTH (31),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (46),
        .OUTPUTS            (4)
    ) u_amount (
        .multiplicand (numerator_e7),
        .multiplier   (reciprocal_e7),
        .addend       ('0),
        .rows         (amount_rows)
    );

    aqp_lane_compressor #(
        .WIDTH   (46),
        .INPUTS  (4),
        .OUTPUTS (2)
    ) u_amount_pair (
        .rows_in  (amount_rows_e8),
        .rows_out (amount_pair)
    );

    // The final add is split at bit 23 over E9 and E10, which leaves room for the shift in E10.
    assign product = {23'(amount_high_e9[0] + amount_high_e9[1] + 23'(amount_low_e9[7])), amount_low_e9[6:0]};

    // Weight share
    logic [6:0] factor_e2;
    logic [6:0] factor_e3;
    logic [6:0] factor_e4;
    logic [6:0] factor_e5;
    logic [6:0] factor_e6;
    logic [6:0] factor_e7;
    logic [6:0] factor_e8;
    logic [6:0] factor_e9;
    logic [6:0] factor_e10;

    aqp_lane_multiplier #(
        .MULTIPLICAND_WIDTH (17),
        .MULTIPLIER_WIDTH   (7),
        .WIDTH              (23)
    ) u_scaled (
        .multiplicand (amount_e10),
        .multiplier   (factor_e10),
        .addend       ('0),
        .rows         (scaled_rows)
    );

    // Bilinear weights
    logic [9:0]  fraction_product_e12;
    logic [10:0] weight_near_near;
    logic [10:0] weight_far_near;
    logic [10:0] weight_near_far;
    logic [10:0] weight_far_far;
    logic [3:0][10:0] bank_weight;

    logic [4:0] fraction_x_e3;
    logic [4:0] fraction_x_e4;
    logic [4:0] fraction_x_e5;
    logic [4:0] fraction_x_e6;
    logic [4:0] fraction_x_e7;
    logic [4:0] fraction_x_e8;
    logic [4:0] fraction_x_e9;
    logic [4:0] fraction_x_e10;
    logic [4:0] fraction_x_e11;
    logic [4:0] fraction_x_e12;
    logic [4:0] fraction_y_e3;
    logic [4:0] fraction_y_e4;
    logic [4:0] fraction_y_e5;
    logic [4:0] fraction_y_e6;
    logic [4:0] fraction_y_e7;
    logic [4:0] fraction_y_e8;
    logic [4:0] fraction_y_e9;
    logic [4:0] fraction_y_e10;
    logic [4:0] fraction_y_e11;
    logic [4:0] fraction_y_e12;

    slot_t slot_e3;
    slot_t slot_e4;
    slot_t slot_e5;
    slot_t slot_e6;
    slot_t slot_e7;
    slot_t slot_e8;
    slot_t slot_e9;
    slot_t slot_e10;
    slot_t slot_e11;
    slot_t slot_e12;

    assign weight_far_far = {1'b0, fraction_product_e12};
    assign weight_far_near = {1'b0, fraction_x_e12, 5'd0} - weight_far_far;
    assign weight_near_far = {1'b0, fraction_y_e12, 5'd0} - weight_far_far;
    assign weight_near_near = 11'd1024 - {1'b0, fraction_x_e12, 5'd0} - {1'b0, fraction_y_e12, 5'd0} + weight_far_far;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            logic far_x;
            logic far_y;

            far_x = slot_e12.column_odd ^ bank[0];
            far_y = slot_e12.row_odd ^ bank[1];
            case ({far_y, far_x})
                2'b00: bank_weight[bank] = weight_near_near;
                2'b01: bank_weight[bank] = weight_far_near;
                2'b10: bank_weight[bank] = weight_near_far;
                default: bank_weight[bank] = weight_far_far;
            endcase
        end
    end

    // Row base: the row pair times the stride, mod 256. A drain's base is its bank address already.
    slot_t scaled_slot;

    always_comb begin
        scaled_slot = slot_e3;
        if (!drain_stage[3])
            for (int parity = 0; parity < 2; parity++)
                scaled_slot.row_base[parity] = 8'(slot_e3.row_base[parity] * {3'b000, stride});
    end

    // Even stages E2 to E12
    always_ff @(posedge clock_arith_even) begin
        difference_e2 <= difference;
        total_e2 <= total;
        mantissa_e2 <= normal;
        shift_e2 <= normal_shift;
        factor_e2 <= factor;
        column_e2 <= column;
        row_e2 <= row;
        fraction_x_e2 <= vector_x_e1[4:0];
        fraction_y_e2 <= vector_y_e1[4:0];
        drain_address_e2 <= head_address;
        drain_streams_e2 <= drain_streams;
        drain_last_e2 <= drain_final;

        estimate_rows_e4 <= estimate_rows;
        numerator_e4 <= numerator_rows_e3[0] + numerator_rows_e3[1];
        seed_e4 <= seed_e3;
        shift_e4 <= shift_e3;
        factor_e4 <= factor_e3;
        fraction_x_e4 <= fraction_x_e3;
        fraction_y_e4 <= fraction_y_e3;
        slot_e4 <= scaled_slot;

        reciprocal_rows_e6 <= reciprocal_rows;
        numerator_e6 <= numerator_e5;
        shift_e6 <= shift_e5;
        factor_e6 <= factor_e5;
        fraction_x_e6 <= fraction_x_e5;
        fraction_y_e6 <= fraction_y_e5;
        slot_e6 <= slot_e5;

        amount_rows_e8 <= amount_rows;
        shift_e8 <= shift_e7;
        factor_e8 <= factor_e7;
        fraction_x_e8 <= fraction_x_e7;
        fraction_y_e8 <= fraction_y_e7;
        slot_e8 <= slot_e7;

        amount_e10 <= 17'(({13'd0, product} << shift_e9) >> 13);
        factor_e10 <= factor_e9;
        fraction_x_e10 <= fraction_x_e9;
        fraction_y_e10 <= fraction_y_e9;
        slot_e10 <= slot_e9;

        scaled_amount_e12 <= 17'((scaled_rows_e11[0] + scaled_rows_e11[1]) >> 6);
        fraction_product_e12 <= fraction_x_e11 * fraction_y_e11;
        fraction_x_e12 <= fraction_x_e11;
        fraction_y_e12 <= fraction_y_e11;
        slot_e12 <= slot_e11;
    end

    // Odd stages E3 to E13
    (* keep *) logic [3:0][10:0] bank_weight_e13;
    logic [1:0][2:0] column_field_e13;
    logic [3:0]  active_e13;
    logic        drain_last_e13;

    always_ff @(posedge clock_arith_odd) begin
        seed_e3 <= seed;
        mantissa_e3 <= mantissa_e2;
        numerator_rows_e3 <= numerator_rows;
        shift_e3 <= shift_e2;
        factor_e3 <= factor_e2;
        fraction_x_e3 <= fraction_x_e2;
        fraction_y_e3 <= fraction_y_e2;
        slot_e3 <= footprint;

        error_e5 <= ~17'((estimate_rows_e4[0] + estimate_rows_e4[1]) >> 13);
        seed_e5 <= seed_e4;
        numerator_e5 <= numerator_e4;
        shift_e5 <= shift_e4;
        factor_e5 <= factor_e4;
        fraction_x_e5 <= fraction_x_e4;
        fraction_y_e5 <= fraction_y_e4;
        slot_e5 <= slot_e4;

        reciprocal_e7 <= 16'((reciprocal_rows_e6[0] + reciprocal_rows_e6[1]) >> 16);
        numerator_e7 <= numerator_e6;
        shift_e7 <= shift_e6;
        factor_e7 <= factor_e6;
        fraction_x_e7 <= fraction_x_e6;
        fraction_y_e7 <= fraction_y_e6;
        slot_e7 <= slot_e6;

        amount_high_e9[0] <= amount_pair[0][45:23];
        amount_high_e9[1] <= amount_pair[1][45:23];
        amount_low_e9 <= 8'(({1'b0, amount_pair[0][22:0]} + {1'b0, amount_pair[1][22:0]}) >> 16);
        shift_e9 <= shift_e8;
        factor_e9 <= factor_e8;
        fraction_x_e9 <= fraction_x_e8;
        fraction_y_e9 <= fraction_y_e8;
        slot_e9 <= slot_e8;

        scaled_rows_e11 <= scaled_rows;
        fraction_x_e11 <= fraction_x_e10;
        fraction_y_e11 <= fraction_y_e10;
        slot_e11 <= slot_e10;

        scaled_amount_e13 <= scaled_amount_e12;
        bank_weight_e13 <= bank_weight;
        column_field_e13 <= slot_e12.column_field;
        active_e13 <= slot_e12.active;
        drain_last_e13 <= slot_e12.drain_last;
    end

    // Bank addresses
    logic [3:0][7:0] word_e12;
    logic [3:0] access_e12;

    always_comb begin
        for (int bank = 0; bank < 4; bank++)
            word_e12[bank] = slot_e12.row_base[bank / 2] + {3'b000, slot_e12.column_word[bank % 2]};
    end

    assign access_e12 = {4{slot_stage[12]}} & slot_e12.active;

    // Parts
    logic [3:0][1:0][27:0] part_rows;

    for (genvar bank = 0; bank < 4; bank++) begin : part
        aqp_lane_multiplier #(
            .MULTIPLICAND_WIDTH (17),
            .MULTIPLIER_WIDTH   (11),
            .WIDTH              (28)
        ) u_multiplier (
            .multiplicand (scaled_amount_e13),
            .multiplier   (bank_weight_e13[bank]),
            .addend       (28'd512),
            .rows         (part_rows[bank])
        );
    end

    // Bank turn registers
    logic [3:0][1:0][27:0] part_rows_e14;
    logic [3:0][7:0] address_e14;
    logic [3:0]   forward_e14;
    logic [3:0][7:0] field_e14;
    logic [3:0]   active_e14;
    logic         drain_last_e14;
    logic [3:0][16:0] part_e15;
    logic [3:0][127:0] raw_e15;
    logic [3:0]   forward_e15;
    logic [3:0][7:0] field_e15;
    logic [3:0][15:0] current_e15;
    logic [3:0][7:0] address_e15;
    logic [3:0]   active_e15;
    logic [3:0]   access_e15;
    logic [3:0][127:0] pending;
    logic [3:0][127:0] merged;
    logic [3:0]   bank_enable;
    logic [3:0]   bank_write;
    logic [3:0][7:0] bank_address;
    logic [3:0][127:0] read_data;

    // The forward compare and the field decode are registered at the read edge. The compare is
    // made against the previous slot's write while this slot's read address stands at the pins.
    always_ff @(posedge clock_bank_even) begin
        part_rows_e14 <= part_rows;
        address_e14 <= bank_address;
        for (int bank = 0; bank < 4; bank++) begin
            forward_e14[bank] <= access_e15[bank] && address_e15[bank] == bank_address[bank];
            field_e14[bank] <= 8'b1 << column_field_e13[bank % 2];
        end
        active_e14 <= active_e13;
        drain_last_e14 <= drain_last_e13;

        pending <= merged;
    end

    // Field select, in the turn's first cycle
    logic [3:0][16:0] part_total;
    logic [3:0][15:0] current;

    for (genvar bank = 0; bank < 4; bank++) begin : select
        assign part_total[bank] = 17'((part_rows_e14[bank][0] + part_rows_e14[bank][1]) >> 10);

        always_comb begin
            current[bank] = '0;
            for (int index = 0; index < 8; index++)
                if (field_e14[bank][index] && forward_e14[bank])
                    current[bank] = pending[bank][16 * index +: 16];
                else if (field_e14[bank][index])
                    current[bank] = read_data[bank][16 * index +: 16];
        end
    end

    // The field that the add needs is selected from the macro's read data as it arrives, so that
    // the second cycle of the turn holds only the add and the merge. The whole word is registered
    // beside it for the merge and the drain.
    always_ff @(posedge clock_bank_odd) begin
        part_e15 <= part_total;
        forward_e15 <= forward_e14;
        field_e15 <= field_e14;
        current_e15 <= current;
        raw_e15 <= read_data;
        address_e15 <= address_e14;
        active_e15 <= active_e14;
    end

    assign access_e15 = {4{slot_stage[15]}} & active_e15;

    // Read-modify-write
    for (genvar bank = 0; bank < 4; bank++) begin : update
        aqp_lane_merge u_merge (
            .read_word      (raw_e15[bank]),
            .pending_word   (pending[bank]),
            .forward        (forward_e15[bank]),
            .field          (field_e15[bank]),
            .current        (current_e15[bank]),
            .part           (part_e15[bank]),
            .clear          (drain_stage[15] | sweeping),
            .merged_word    (merged[bank])
        );
    end

    // Macro pin registers. A read is loaded before each boundary and a write after it, and the
    // sweep writes every cycle.
    always_ff @(posedge clk) begin
        if (reset) begin
            bank_enable <= '0;
            bank_write <= '0;
        end else if (sweeping) begin
            bank_enable <= '1;
            bank_write <= '1;
        end else if (phase) begin
            bank_enable <= access_e15;
            bank_write <= access_e15;
        end else begin
            bank_enable <= access_e12;
            bank_write <= '0;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (sweeping)
                bank_address[bank] <= sweep_address;
            else if (phase)
                bank_address[bank] <= address_e15[bank];
            else
                bank_address[bank] <= word_e12[bank];
        end
    end

    // Banks
    aqp_bank u_bank0 (
        .clk          (clk),
        .enable       (bank_enable[0]),
        .write_enable (bank_write[0]),
        .address      (bank_address[0]),
        .write_data   (pending[0]),
        .read_data    (read_data[0])
    );

    aqp_bank u_bank1 (
        .clk          (clk),
        .enable       (bank_enable[1]),
        .write_enable (bank_write[1]),
        .address      (bank_address[1]),
        .write_data   (pending[1]),
        .read_data    (read_data[1])
    );

    aqp_bank u_bank2 (
        .clk          (clk),
        .enable       (bank_enable[2]),
        .write_enable (bank_write[2]),
        .address      (bank_address[2]),
        .write_data   (pending[2]),
        .read_data    (read_data[2])
    );

    aqp_bank u_bank3 (
        .clk          (clk),
        .enable       (bank_enable[3]),
        .write_enable (bank_write[3]),
        .address      (bank_address[3]),
        .write_data   (pending[3]),
        .read_data    (read_data[3])
    );

    // Drain output. A drained word never needs the forward, because the slot before a drain
    // cannot write a finished word, so the raw read words go out as they are. They hold for the
    // whole turn.
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_valid <= 1'b0;
            drain_even <= 1'b0;
            drain_odd <= 1'b0;
            drain_last <= 1'b0;
        end else begin
            drain_valid <= drain_stage[14];
            drain_even <= drain_stage[14] && active_e14[0];
            drain_odd <= drain_stage[14] && active_e14[2];
            drain_last <= drain_stage[14] && drain_last_e14;
        end
    end

    assign drain_words = {raw_e15[3], raw_e15[2], raw_e15[1], raw_e15[0]};

endmodule

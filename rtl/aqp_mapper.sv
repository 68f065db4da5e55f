// The mapper turns each group's intra cost, final propagate cost and
// log-activity into a QP, in the CTU z-scan order in which the records come.
// A fixed pipeline without stalls computes the log ratio, the strength products
// and the rounded, clipped offset. Its last two stages apply the HEVC QP
// prediction and the dead zone, a loop that closes in two cycles because
// records are at least a turn apart.
module aqp_mapper (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_early,
    input  logic        scan_en,

    input  logic        record_valid,
    input  logic [87:0] record,

    input  logic [5:0]  base_qp,
    input  logic [7:0]  tree_strength,
    input  logic [7:0]  activity_strength,
    input  logic [11:0] frame_mean,
    input  logic [2:0]  dead_zone,
    input  logic [5:0]  qp_min,
    input  logic [5:0]  qp_max,
    input  logic [8:0]  frame_width,
    input  logic [8:0]  frame_height,

    output logic        mapper_ok,

    output logic        qp_valid,
    input  logic        qp_ready,
    output logic [63:0] qp_data,
    output logic        qp_last
);

    // 256 * log2(1 + j / 64), rounded
    function automatic logic [7:0] log_fraction(input logic [5:0] j);
        case (j)
            6'd0: log_fraction = 8'd0;
            6'd1: log_fraction = 8'd6;
            6'd2: log_fraction = 8'd11;
            6'd3: log_fraction = 8'd17;
            6'd4: log_fraction = 8'd22;
            6'd5: log_fraction = 8'd28;
            6'd6: log_fraction = 8'd33;
            6'd7: log_fraction = 8'd38;
            6'd8: log_fraction = 8'd44;
            6'd9: log_fraction = 8'd49;
            6'd10: log_fraction = 8'd54;
            6'd11: log_fraction = 8'd59;
            6'd12: log_fraction = 8'd63;
            6'd13: log_fraction = 8'd68;
            6'd14: log_fraction = 8'd73;
            6'd15: log_fraction = 8'd78;
            6'd16: log_fraction = 8'd82;
            6'd17: log_fraction = 8'd87;
            6'd18: log_fraction = 8'd92;
            6'd19: log_fraction = 8'd96;
            6'd20: log_fraction = 8'd100;
            6'd21: log_fraction = 8'd105;
            6'd22: log_fraction = 8'd109;
            6'd23: log_fraction = 8'd113;
            6'd24: log_fraction = 8'd118;
            6'd25: log_fraction = 8'd122;
            6'd26: log_fraction = 8'd126;
            6'd27: log_fraction = 8'd130;
            6'd28: log_fraction = 8'd134;
            6'd29: log_fraction = 8'd138;
            6'd30: log_fraction = 8'd142;
            6'd31: log_fraction = 8'd146;
            6'd32: log_fraction = 8'd150;
            6'd33: log_fraction = 8'd154;
            6'd34: log_fraction = 8'd157;
            6'd35: log_fraction = 8'd161;
            6'd36: log_fraction = 8'd165;
            6'd37: log_fraction = 8'd169;
            6'd38: log_fraction = 8'd172;
            6'd39: log_fraction = 8'd176;
            6'd40: log_fraction = 8'd179;
            6'd41: log_fraction = 8'd183;
            6'd42: log_fraction = 8'd186;
            6'd43: log_fraction = 8'd190;
            6'd44: log_fraction = 8'd193;
            6'd45: log_fraction = 8'd197;
            6'd46: log_fraction = 8'd200;
            6'd47: log_fraction = 8'd203;
            6'd48: log_fraction = 8'd207;
            6'd49: log_fraction = 8'd210;
            6'd50: log_fraction = 8'd213;
            6'd51: log_fraction = 8'd216;
            6'd52: log_fraction = 8'd220;
            6'd53: log_fraction = 8'd223;
            6'd54: log_fraction = 8'd226;
            6'd55: log_fraction = 8'd229;
            6'd56: log_fraction = 8'd232;
            6'd57: log_fraction = 8'd235;
            6'd58: log_fraction = 8'd238;
            6'd59: log_fraction = 8'd241;
            6'd60: log_fraction = 8'd244;
            6'd61: log_fraction = 8'd247;
            6'd62: log_fraction = 8'd250;
            default: log_fraction = 8'd253;
        endcase
    endfunction

    // Leading one and the six bits after it
    function automatic logic [10:0] normalise(input logic [16:0] value);
        logic [4:0]  exponent;
        logic [16:0] shifted;

        exponent = 5'd0;
        for (int b = 0; b < 17; b++) begin
            if (value[b]) begin
                exponent = 5'(b);
            end
        end
        shifted = value << (5'd16 - exponent);
        normalise = {exponent, shifted[15:10]};
    endfunction

    // Carry-save adder, carry in the upper half
    function automatic logic [43:0] add_3_to_2(
        input logic [21:0] x,
        input logic [21:0] y,
        input logic [21:0] z
    );
        logic [21:0] carry;

        carry = (x & y) | (x & z) | (y & z);
        add_3_to_2 = {carry[20:0], 1'b0, x ^ y ^ z};
    endfunction

    logic pipe_clk;
    logic [11:1] valid;
    logic        frame_start;
    logic [3:0]  z_index;

    // Data stages run on a clock that stops while no record is in flight
    aqp_clock_gate u_gate (
        .clk       (clk),
        .enable    (record_valid | (|valid[10:1])),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            valid <= '0;
        end else begin
            valid <= {valid[10:1], record_valid};
        end
    end

    // E1: record copy
    logic [13:0] intra1;
    logic [15:0] propagate1;
    logic [11:0] activity1;
    logic        last1;

    always_ff @(posedge pipe_clk) begin
        intra1 <= record[13:0];
        propagate1 <= record[69:54];
        activity1 <= record[81:70];
        last1 <= record[87];
    end

    aqp_mapper_position u_position (
        .clk          (clk),
        .reset        (reset),
        .advance      (valid[1]),
        .frame_end    (last1),
        .frame_width  (frame_width),
        .frame_height (frame_height),
        .frame_start  (frame_start),
        .z_index      (z_index)
    );

    // Frame configuration, taken with the frame's first record. Stages further
    // on keep their own copies, loaded as that record passes them, because
    // the previous frame's last records are still ahead of it. A frame holds
    // at least four records, so every copy is loaded before the next frame
    // replaces this set.
    logic [5:0]  held_base_qp;
    logic [7:0]  held_tree_strength;
    logic [7:0]  held_activity_strength;
    logic [11:0] held_frame_mean;
    logic [2:0]  held_dead_zone;
    logic [5:0]  held_qp_min;
    logic [5:0]  held_qp_max;

    always_ff @(posedge pipe_clk) begin
        if (valid[1] & frame_start) begin
            held_base_qp <= base_qp;
            held_tree_strength <= tree_strength;
            held_activity_strength <= activity_strength;
            held_frame_mean <= frame_mean;
            held_dead_zone <= dead_zone;
            held_qp_min <= qp_min;
            held_qp_max <= qp_max;
        end
    end

    // E2: intra cost of at least 1 and the 17-bit sum
    logic [13:0] intra2;
    logic [16:0] sum2;
    logic [11:0] activity2;
    logic        last2;
    logic        first2;
    logic [3:0]  z2;

    logic [13:0] intra_floor;

    assign intra_floor = (intra1 == 14'd0) ? 14'd1 : intra1;

    always_ff @(posedge pipe_clk) begin
        intra2 <= intra_floor;
        sum2 <= {3'd0, intra_floor} + {1'd0, propagate1};
        activity2 <= activity1;
        last2 <= last1;
        first2 <= frame_start;
        z2 <= z_index;
    end

    // E3: normalised sum and intra cost, activity about the frame mean
    logic [10:0]        sum_normal3;
    logic [9:0]         intra_normal3;
    logic signed [12:0] activity3;
    logic               last3;
    logic               first3;
    logic [3:0]         z3;

    always_ff @(posedge pipe_clk) begin
        sum_normal3 <= normalise(sum2);
        intra_normal3 <= 10'(normalise({3'd0, intra2}));
        activity3 <= $signed({1'b0, activity2}) - $signed({1'b0, held_frame_mean});
        last3 <= last2;
        first3 <= first2;
        z3 <= z2;
    end

    // E4: table logarithms in 5.8, activity product in carry-save form
    logic [21:0]        activity_row [8];
    logic [43:0]        activity_level1 [2];
    logic [43:0]        activity_level2 [2];
    logic [43:0]        activity_level3;
    logic [43:0]        activity_level4;
    logic [12:0]        log_sum4;
    logic [11:0]        log_intra4;
    logic [21:0]        activity_sum4;
    logic [21:0]        activity_carry4;
    logic               last4;
    logic               first4;
    logic [3:0]         z4;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            activity_row[i] = held_activity_strength[i] ? 22'(activity3) << i : 22'd0;
        end
    end

    assign activity_level1[0] = add_3_to_2(activity_row[0], activity_row[1], activity_row[2]);
    assign activity_level1[1] = add_3_to_2(activity_row[3], activity_row[4], activity_row[5]);
    assign activity_level2[0] = add_3_to_2(activity_level1[0][21:0], activity_level1[0][43:22], activity_level1[1][21:0]);
    assign activity_level2[1] = add_3_to_2(activity_level1[1][43:22], activity_row[6], activity_row[7]);
    assign activity_level3 = add_3_to_2(activity_level2[0][21:0], activity_level2[0][43:22], activity_level2[1][21:0]);
    assign activity_level4 = add_3_to_2(activity_level3[21:0], activity_level3[43:22], activity_level2[1][43:22]);

    always_ff @(posedge pipe_clk) begin
        log_sum4 <= {sum_normal3[10:6], log_fraction(sum_normal3[5:0])};
        log_intra4 <= {intra_normal3[9:6], log_fraction(intra_normal3[5:0])};
        activity_sum4 <= activity_level4[21:0];
        activity_carry4 <= activity_level4[43:22];
        last4 <= last3;
        first4 <= first3;
        z4 <= z3;
    end

    // E5: log2 ratio in 4.8, saturated
    logic [12:0]        log_ratio;
    logic [11:0]        ratio5;
    logic [21:0]        activity_sum5;
    logic [21:0]        activity_carry5;
    logic               last5;
    logic               first5;
    logic [3:0]         z5;

    assign log_ratio = log_sum4 - {1'b0, log_intra4};

    always_ff @(posedge pipe_clk) begin
        ratio5 <= log_ratio[12] ? 12'hfff : log_ratio[11:0];
        activity_sum5 <= activity_sum4;
        activity_carry5 <= activity_carry4;
        last5 <= last4;
        first5 <= first4;
        z5 <= z4;
    end

    // E6: tree product subtracted in carry-save form. Each inverted row
    // leaves a one to add, which E7 adds as a constant.
    logic [7:0]         stage_tree_strength;
    logic [21:0]        tree_row [8];
    logic [43:0]        offset_level1 [3];
    logic [43:0]        offset_level2 [2];
    logic [43:0]        offset_level3;
    logic [43:0]        offset_level4;
    logic [43:0]        offset_level5;
    logic [21:0]        offset_sum6;
    logic [21:0]        offset_carry6;
    logic               last6;
    logic               first6;
    logic [3:0]         z6;

    always_ff @(posedge pipe_clk) begin
        if (valid[4] & first4) begin
            stage_tree_strength <= held_tree_strength;
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            tree_row[i] = ~(stage_tree_strength[i] ? 22'(ratio5) << i : 22'd0);
        end
    end

    assign offset_level1[0] = add_3_to_2(activity_sum5, activity_carry5, tree_row[0]);
    assign offset_level1[1] = add_3_to_2(tree_row[1], tree_row[2], tree_row[3]);
    assign offset_level1[2] = add_3_to_2(tree_row[4], tree_row[5], tree_row[6]);
    assign offset_level2[0] = add_3_to_2(offset_level1[0][21:0], offset_level1[0][43:22], offset_level1[1][21:0]);
    assign offset_level2[1] = add_3_to_2(offset_level1[1][43:22], offset_level1[2][21:0], offset_level1[2][43:22]);
    assign offset_level3 = add_3_to_2(offset_level2[0][21:0], offset_level2[0][43:22], offset_level2[1][21:0]);
    assign offset_level4 = add_3_to_2(offset_level3[21:0], offset_level3[43:22], offset_level2[1][43:22]);
    assign offset_level5 = add_3_to_2(offset_level4[21:0], offset_level4[43:22], tree_row[7]);

    always_ff @(posedge pipe_clk) begin
        offset_sum6 <= offset_level5[21:0];
        offset_carry6 <= offset_level5[43:22];
        last6 <= last5;
        first6 <= first5;
        z6 <= z5;
    end

    // E7: offset with 14 fraction bits, plus one half
    logic signed [21:0] offset7;
    logic               last7;
    logic               first7;
    logic [3:0]         z7;

    always_ff @(posedge pipe_clk) begin
        offset7 <= offset_sum6 + offset_carry6 + 22'd8200;
        last7 <= last6;
        first7 <= first6;
        z7 <= z6;
    end

    // E8: rounded half away from zero and clipped to +-12. A negative tie
    // takes one step more, because the shift alone rounds it towards zero.
    logic signed [7:0]  rounded;
    logic               negative_tie;
    logic signed [7:0]  offset_step;
    logic signed [4:0]  step8;
    logic               last8;
    logic               first8;
    logic [3:0]         z8;

    assign rounded = offset7[21:14];
    assign negative_tie = (offset7[13:0] == 14'd0) & (rounded <= 8'sd0);
    assign offset_step = rounded - 8'(negative_tie);

    always_ff @(posedge pipe_clk) begin
        if (offset_step > 8'sd12) begin
            step8 <= 5'sd12;
        end else if (offset_step < -8'sd12) begin
            step8 <= -5'sd12;
        end else begin
            step8 <= 5'(offset_step);
        end
        last8 <= last7;
        first8 <= first7;
        z8 <= z7;
    end

    // E9: candidate QP, its dead-zone bounds and the neighbours in the CTU
    logic [5:0]         stage_base_qp;
    logic [2:0]         stage_dead_zone;
    logic signed [7:0]  candidate;
    logic [1:0]         column_left;
    logic [1:0]         row_above;
    logic signed [7:0]  candidate9;
    logic signed [7:0]  zone_low9;
    logic signed [7:0]  zone_high9;
    logic               has_left9;
    logic               has_above9;
    logic [3:0]         z_left9;
    logic [3:0]         z_above9;
    logic               last9;
    logic               first9;
    logic [3:0]         z9;

    always_ff @(posedge pipe_clk) begin
        if (valid[7] & first7) begin
            stage_base_qp <= held_base_qp;
            stage_dead_zone <= held_dead_zone;
        end
    end

    assign candidate = $signed({2'd0, stage_base_qp}) + 8'(step8);
    assign column_left = {z8[2], z8[0]} - 2'd1;
    assign row_above = {z8[3], z8[1]} - 2'd1;

    always_ff @(posedge pipe_clk) begin
        candidate9 <= candidate;
        zone_low9 <= candidate - $signed({5'd0, stage_dead_zone});
        zone_high9 <= candidate + $signed({5'd0, stage_dead_zone});
        has_left9 <= z8[0] | z8[2];
        has_above9 <= z8[1] | z8[3];
        z_left9 <= {z8[3], column_left[1], z8[1], column_left[0]};
        z_above9 <= {row_above[1], z8[2], row_above[0], z8[0]};
        last9 <= last8;
        first9 <= first8;
        z9 <= z8;
    end

    // E10: predicted QP from the left and upper groups of the CTU, else from
    // the previous group, and the slice QP for a frame's first group. The
    // candidate is clipped to the QP range alongside.
    logic [5:0]         range_min;
    logic [5:0]         range_max;
    logic               range_empty;
    logic [5:0]         final_qp;
    logic [5:0]         qp_store [16];
    logic [5:0]         previous_qp;
    logic [5:0]         qp_left;
    logic [5:0]         qp_above;
    logic [6:0]         prediction_sum;
    logic [5:0]         predicted10;
    logic [5:0]         candidate10;
    logic signed [7:0]  zone_low10;
    logic signed [7:0]  zone_high10;
    logic               last10;
    logic [3:0]         z10;

    always_ff @(posedge pipe_clk) begin
        if (valid[8] & first8) begin
            range_min <= held_qp_min;
            range_max <= held_qp_max;
            range_empty <= held_qp_min > held_qp_max;
        end
    end

    assign previous_qp = first9 ? stage_base_qp : final_qp;
    assign qp_left = has_left9 ? qp_store[z_left9] : previous_qp;
    assign qp_above = has_above9 ? qp_store[z_above9] : previous_qp;
    assign prediction_sum = {1'b0, qp_left} + {1'b0, qp_above} + 7'd1;

    always_ff @(posedge pipe_clk) begin
        predicted10 <= prediction_sum[6:1];
        if (range_empty || candidate9 > $signed({2'd0, range_max})) begin
            candidate10 <= range_max;
        end else if (candidate9 < $signed({2'd0, range_min})) begin
            candidate10 <= range_min;
        end else begin
            candidate10 <= candidate9[5:0];
        end
        zone_low10 <= zone_low9;
        zone_high10 <= zone_high9;
        last10 <= last9;
        z10 <= z9;
    end

    // E11: dead zone, then the QP range on the prediction
    logic       in_zone;
    logic [5:0] predicted_clipped;
    logic [5:0] qp11;
    logic       last11;

    assign in_zone = (zone_low10 <= $signed({2'd0, predicted10})) & ($signed({2'd0, predicted10}) <= zone_high10);

    always_comb begin
        if (range_empty || predicted10 > range_max) begin
            predicted_clipped = range_max;
        end else if (predicted10 < range_min) begin
            predicted_clipped = range_min;
        end else begin
            predicted_clipped = predicted10;
        end
        qp11 = in_zone ? predicted_clipped : candidate10;
    end

    always_ff @(posedge pipe_clk) begin
        if (valid[10]) begin
            final_qp <= qp11;
            qp_store[z10] <= qp11;
        end
        last11 <= last10;
    end

    // Beats and output FIFO
    aqp_mapper_output u_output (
        .clk          (clk),
        .reset        (reset),
        .reset_early  (reset_early),
        .scan_en      (scan_en),
        .record_taken (valid[1]),
        .record_last  (last1),
        .mapper_ok    (mapper_ok),
        .qp_in_valid  (valid[11]),
        .qp_in        (final_qp),
        .qp_in_last   (last11),
        .qp_valid     (qp_valid),
        .qp_ready     (qp_ready),
        .qp_data      (qp_data),
        .qp_last      (qp_last)
    );

endmodule

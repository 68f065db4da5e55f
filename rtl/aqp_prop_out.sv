// Each lane's drained words wait in a two-entry FIFO, one entry per drain
// turn, and leave on the prop port as four beats in bank order. Lanes take
// turns by entry. An entry's credit goes back to its lane once its fourth beat
// has moved into the port register.
module aqp_prop_out #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    reset_early,
    input  logic                    scan_en,

    input  logic [LANES-1:0]        drain_valid,
    input  logic [LANES-1:0][511:0] drain_words,
    input  logic [LANES-1:0]        drain_last,
    output logic [LANES-1:0]        drain_credit,

    output logic                    prop_valid,
    input  logic                    prop_ready,
    output logic [127:0]            prop_data,
    output logic                    prop_lane,
    output logic                    prop_last
);

    logic [511:0]     entry_words [LANES][2];
    logic             entry_last [LANES][2];
    logic [LANES-1:0] write_pointer;
    logic [LANES-1:0] read_pointer;
    logic [1:0]       count [LANES];
    logic [LANES-1:0] has_entry;
    logic             busy;
    logic             lane_held;
    logic             lane_served;
    logic [1:0]       beat_index;
    logic             next_lane;
    logic             offer;
    logic             advance;
    logic [LANES-1:0] pop;

    // Entries
    for (genvar l = 0; l < LANES; l++) begin : lane
        for (genvar e = 0; e < 2; e++) begin : entry
            logic         entry_clk;
            logic [511:0] stored_words;
            logic         stored_last;

            aqp_clock_gate u_gate (
                .clk       (clk),
                .enable    (drain_valid[l] & (write_pointer[l] == 1'(e))),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                stored_words <= drain_words[l];
                stored_last <= drain_last[l];
            end

            assign entry_words[l][e] = stored_words;
            assign entry_last[l][e] = stored_last;
        end

        assign has_entry[l] = count[l] != 2'd0;
        assign pop[l] = advance & (beat_index == 2'd3) & (next_lane == 1'(l));
    end

    // Lane choice, held for the four beats of an entry
    function automatic logic choose_lane(
        input logic             busy_now,
        input logic             lane_now,
        input logic             served,
        input logic [LANES-1:0] filled
    );
        if (LANES == 1) begin
            choose_lane = 1'b0;
        end else begin
            choose_lane = busy_now ? lane_now : filled[LANES-1] & (~filled[0] | ~served);
        end
    endfunction

    assign next_lane = choose_lane(busy, lane_held, lane_served, has_entry);
    assign offer = busy | (|has_entry);
    assign advance = offer & (~prop_valid | prop_ready);

    // Next state
    logic [LANES-1:0] read_pointer_next;
    logic [1:0]       count_next [LANES];
    logic [LANES-1:0] has_entry_next;
    logic             busy_next;
    logic             lane_held_next;
    logic             lane_served_next;
    logic [1:0]       beat_index_next;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            read_pointer_next[l] = reset ? 1'b0 : read_pointer[l] ^ pop[l];
            count_next[l] = reset ? 2'd0 : count[l] + {1'b0, drain_valid[l]} - {1'b0, pop[l]};
            has_entry_next[l] = count_next[l] != 2'd0;
        end
        busy_next = busy;
        lane_held_next = lane_held;
        lane_served_next = lane_served;
        beat_index_next = beat_index;
        if (reset) begin
            busy_next = 1'b0;
            lane_held_next = 1'b0;
            lane_served_next = 1'b0;
            beat_index_next = 2'd0;
        end else if (advance) begin
            busy_next = beat_index != 2'd3;
            lane_held_next = next_lane;
            beat_index_next = beat_index + 2'd1;
            if (beat_index == 2'd0) begin
                lane_served_next = next_lane;
            end
        end
    end

    // The one-hot word select is registered from the next state, so that the
    // 128-bit read starts from flops and not from the lane choice.
    logic [3:0] word_select [LANES][2];
    logic       lane_after;

    assign lane_after = choose_lane(busy_next, lane_held_next, lane_served_next, has_entry_next);

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            for (int e = 0; e < 2; e++) begin
                for (int b = 0; b < 4; b++) begin
                    word_select[l][e][b] <= (lane_after == 1'(l)) && (read_pointer_next[l] == 1'(e)) && (beat_index_next == 2'(b));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (reset) begin
                write_pointer[l] <= 1'b0;
            end else begin
                write_pointer[l] <= write_pointer[l] ^ drain_valid[l];
            end
            read_pointer[l] <= read_pointer_next[l];
            count[l] <= count_next[l];
        end
        busy <= busy_next;
        lane_held <= lane_held_next;
        lane_served <= lane_served_next;
        beat_index <= beat_index_next;
    end

    // Credit return
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_credit <= '0;
        end else begin
            drain_credit <= pop;
        end
    end

    // Port register
    logic [127:0] head_word;
    logic         head_last;
    logic         port_clk;

    always_comb begin
        head_word = '0;
        head_last = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            for (int e = 0; e < 2; e++) begin
                head_last = head_last | (word_select[l][e][3] & entry_last[l][e]);
                for (int b = 0; b < 4; b++) begin
                    head_word = head_word | ({128{word_select[l][e][b]}} & entry_words[l][e][128*b +: 128]);
                end
            end
        end
    end

    aqp_clock_gate u_gate_port (
        .clk       (clk),
        .enable    (advance),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        prop_data <= head_word;
        prop_lane <= next_lane;
        prop_last <= head_last;
    end

    always_ff @(posedge clk) begin
        if (reset_early) begin
            prop_valid <= 1'b0;
        end else if (~prop_valid | prop_ready) begin
            prop_valid <= offer;
        end
    end

endmodule

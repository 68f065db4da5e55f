// Each lane's drained words wait in eight word entries and leave on the prop
// port as two beats each, the bank with the even columns first. A drain turn
// of both streams fills two entries, the even row's word before the odd one's.
// Lanes take turns by word, and a word's credit goes back to its lane once its
// second beat has left the entries. The beats pass through a two-entry output
// slice that holds the port register, so the entry sequencer runs from its own
// state and prop_ready reaches only the slice.
module aqp_prop_out #(
    parameter int LANES = 2
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    reset_early,
    input  logic                    scan_en,

    input  logic [LANES-1:0]        drain_valid,
    input  logic [LANES-1:0][511:0] drain_words,
    input  logic [LANES-1:0]        drain_even,
    input  logic [LANES-1:0]        drain_odd,
    input  logic [LANES-1:0]        drain_last,
    output logic [LANES-1:0]        drain_credit,

    output logic                    prop_valid,
    input  logic                    prop_ready,
    output logic [127:0]            prop_data,
    output logic                    prop_lane,
    output logic                    prop_row_odd,
    output logic                    prop_last
);

    localparam int ENTRIES = 8;

    logic [255:0]     entry_words [LANES][ENTRIES];
    logic             entry_odd [LANES][ENTRIES];
    logic             entry_last [LANES][ENTRIES];
    logic [2:0]       write_pointer [LANES];
    logic [2:0]       read_pointer [LANES];
    logic [3:0]       count [LANES];
    logic [LANES-1:0] has_entry;
    logic [LANES-1:0] word_valid;
    logic             busy;
    logic             lane_held;
    logic             lane_served;
    logic             next_lane;
    logic             offer;
    logic             advance;
    logic             spare_valid;
    logic [LANES-1:0] pop;

    // Words in. The lane holds its drain words for the whole turn, so the odd
    // word of a two-word turn is taken a cycle after the even one and carries
    // the turn's last mark.
    for (genvar l = 0; l < LANES; l++) begin : lane
        logic         second_pending;
        logic         second_last;
        logic         word_odd;
        logic         word_last;
        logic [255:0] word;

        always_ff @(posedge clk) begin
            if (reset) begin
                second_pending <= 1'b0;
            end else begin
                second_pending <= drain_valid[l] & drain_even[l] & drain_odd[l];
            end
            second_last <= drain_last[l];
        end

        assign word_valid[l] = drain_valid[l] | second_pending;
        assign word_odd = second_pending | ~drain_even[l];
        assign word_last = second_pending ? second_last : drain_last[l] & ~(drain_even[l] & drain_odd[l]);
        assign word = word_odd ? drain_words[l][511:256] : drain_words[l][255:0];

        for (genvar e = 0; e < ENTRIES; e++) begin : entry
            logic         entry_clk;
            logic [255:0] stored_words;
            logic         stored_odd;
            logic         stored_last;

            aqp_clock_gate u_gate (
                .clk       (clk),
                .enable    (word_valid[l] & (write_pointer[l] == 3'(e))),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                stored_words <= word;
                stored_odd <= word_odd;
                stored_last <= word_last;
            end

            assign entry_words[l][e] = stored_words;
            assign entry_odd[l][e] = stored_odd;
            assign entry_last[l][e] = stored_last;
        end

        assign has_entry[l] = count[l] != 4'd0;
        assign pop[l] = advance & busy & (next_lane == 1'(l));
    end

    // Lane choice, held for the two beats of a word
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
    assign advance = offer & ~spare_valid;

    // Next state
    logic [2:0]       read_pointer_next [LANES];
    logic [3:0]       count_next [LANES];
    logic [LANES-1:0] has_entry_next;
    logic             busy_next;
    logic             lane_held_next;
    logic             lane_served_next;

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            read_pointer_next[l] = reset ? 3'd0 : read_pointer[l] + 3'(pop[l]);
            count_next[l] = reset ? 4'd0 : count[l] + 4'(word_valid[l]) - 4'(pop[l]);
            has_entry_next[l] = count_next[l] != 4'd0;
        end
        busy_next = busy;
        lane_held_next = lane_held;
        lane_served_next = lane_served;
        if (reset) begin
            busy_next = 1'b0;
            lane_held_next = 1'b0;
            lane_served_next = 1'b0;
        end else if (advance) begin
            busy_next = ~busy;
            lane_held_next = next_lane;
            if (~busy) begin
                lane_served_next = next_lane;
            end
        end
    end

    // The one-hot word select is registered from the next state, so that the
    // 128-bit read starts from flops and not from the lane choice.
    logic [1:0] word_select [LANES][ENTRIES];
    logic       lane_after;

    assign lane_after = choose_lane(busy_next, lane_held_next, lane_served_next, has_entry_next);

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                for (int b = 0; b < 2; b++) begin
                    word_select[l][e][b] <= (lane_after == 1'(l)) && (read_pointer_next[l] == 3'(e)) && (busy_next == 1'(b));
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < LANES; l++) begin
            if (reset) begin
                write_pointer[l] <= 3'd0;
            end else begin
                write_pointer[l] <= write_pointer[l] + 3'(word_valid[l]);
            end
            read_pointer[l] <= read_pointer_next[l];
            count[l] <= count_next[l];
        end
        busy <= busy_next;
        lane_held <= lane_held_next;
        lane_served <= lane_served_next;
    end

    // Credit return
    always_ff @(posedge clk) begin
        if (reset) begin
            drain_credit <= '0;
        end else begin
            drain_credit <= pop;
        end
    end

    // Beat from the entries
    logic [127:0] head_word;
    logic         head_row_odd;
    logic         head_last;

    always_comb begin
        head_word = '0;
        head_row_odd = 1'b0;
        head_last = 1'b0;
        for (int l = 0; l < LANES; l++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                head_row_odd = head_row_odd | ((word_select[l][e][0] | word_select[l][e][1]) & entry_odd[l][e]);
                head_last = head_last | (word_select[l][e][1] & entry_last[l][e]);
                for (int b = 0; b < 2; b++) begin
                    head_word = head_word | ({128{word_select[l][e][b]}} & entry_words[l][e][128*b +: 128]);
                end
            end
        end
    end

    // Output slice. A beat goes straight to the port register when it is free
    // and into the spare register otherwise, and the sequencer stops while the
    // spare is full.
    logic         take;
    logic         spare_clk;
    logic         port_clk;
    logic [127:0] spare_data;
    logic         spare_lane;
    logic         spare_row_odd;
    logic         spare_last;

    assign take = ~prop_valid | prop_ready;

    aqp_clock_gate u_gate_spare (
        .clk       (clk),
        .enable    (advance & ~take),
        .scan_en   (scan_en),
        .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        spare_data <= head_word;
        spare_lane <= next_lane;
        spare_row_odd <= head_row_odd;
        spare_last <= head_last;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            spare_valid <= 1'b0;
        end else begin
            spare_valid <= ~take & (spare_valid | advance);
        end
    end

    // Port register
    aqp_clock_gate u_gate_port (
        .clk       (clk),
        .enable    (take & (spare_valid | advance)),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
        prop_data <= spare_valid ? spare_data : head_word;
        prop_lane <= spare_valid ? spare_lane : next_lane;
        prop_row_odd <= spare_valid ? spare_row_odd : head_row_odd;
        prop_last <= spare_valid ? spare_last : head_last;
    end

    always_ff @(posedge clk) begin
        if (reset_early) begin
            prop_valid <= 1'b0;
        end else if (take) begin
            prop_valid <= spare_valid | advance;
        end
    end

endmodule

// The ring node forwards every byte and strobe through one register and acts
// on three-byte commands for its own node address. Writes land in the register
// file when the strobe falls and flip a toggle that the clk side follows. Reads
// replace bytes 1 and 2 as they pass, and the status counter arrives from the
// clk side by request and acknowledge.
module aqp_ring #(
    parameter int LANES = 2,
    parameter int NODE = 0
) (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        ring_reset_early,
    output logic        ring_reset_state,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_strobe,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_strobe,

    output logic [5:0]  base_qp,
    output logic [7:0]  tree_strength,
    output logic [7:0]  activity_strength,
    output logic [11:0] frame_mean,
    output logic [2:0]  dead_zone,
    output logic [5:0]  qp_min,
    output logic [5:0]  qp_max,
    output logic [8:0]  frame_width,
    output logic [8:0]  frame_height,
    output logic [1:0]  lane_enable,
    output logic        write_toggle,

    input  logic        status_request,
    input  logic [15:0] status_dropped,
    output logic        status_acknowledge
);

    localparam logic [2:0] NODE_ADDRESS = 3'(NODE);

    // Reset stages. The registers, the write toggle and the acknowledge, which
    // the clk side reads, are cleared one edge after ring_reset rises and for
    // as long as it lasts. The reset state that the clk side follows rises two
    // edges ahead of the first clear and falls two edges after the last, for
    // a reset of any length.
    logic [5:0] ring_reset_history;
    logic       ring_clear;

    always_ff @(posedge ring_clk) begin
        ring_reset_history <= {ring_reset_history[4:0], ring_reset};
        ring_reset_state <= ring_reset_early | ring_reset | (|ring_reset_history[1:0]);
    end

    assign ring_clear = ring_reset_history[0];

    // Run position and arming after reset. The node also arms on a low strobe
    // while in reset, so that a command whose byte 0 arrives in the first cycle
    // after reset is acted on. A high strobe then may be the tail of a run cut
    // by the reset, and leaves the node unarmed.
    logic [2:0] run_length;
    logic       armed;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            run_length <= 3'd0;
            armed <= ~ring_in_strobe;
        end else begin
            if (ring_in_strobe) begin
                run_length <= (run_length == 3'd4) ? 3'd4 : run_length + 3'd1;
            end else begin
                run_length <= 3'd0;
                armed <= 1'b1;
            end
        end
    end

    // Command bytes
    logic [7:0] command;
    logic [7:0] data_high;
    logic [7:0] data_low;
    logic       byte0;
    logic       byte1;
    logic       byte2;

    assign byte0 = ring_in_strobe & (run_length == 3'd0);
    assign byte1 = ring_in_strobe & (run_length == 3'd1);
    assign byte2 = ring_in_strobe & (run_length == 3'd2);

    always_ff @(posedge ring_clk) begin
        if (byte0) begin
            command <= ring_in_data;
        end
        if (byte1) begin
            data_high <= ring_in_data;
        end
        if (byte2) begin
            data_low <= ring_in_data;
        end
    end

    // Register write when a run of exactly three bytes ends. None is applied
    // once the reset has reached the handshake stage, so that held data stays
    // still for three edges after the last write, across a reset too.
    logic        write_now;
    logic [15:0] write_data;
    logic [3:0]  address;

    assign address = command[3:0];
    assign write_data = {data_high, data_low};
    assign write_now = armed & ~ring_reset_early & ~ring_in_strobe & (run_length == 3'd3) & command[7] & (command[6:4] == NODE_ADDRESS) & (address <= 4'd9);

    always_ff @(posedge ring_clk) begin
        if (ring_clear) begin
            base_qp <= 6'd32;
            tree_strength <= 8'd128;
            activity_strength <= 8'd64;
            frame_mean <= 12'd0;
            dead_zone <= 3'd0;
            qp_min <= 6'd0;
            qp_max <= 6'd51;
            frame_width <= 9'd480;
            frame_height <= 9'd270;
            lane_enable <= 2'd3;
            write_toggle <= 1'b0;
        end else if (write_now) begin
            case (address)
                4'd0: base_qp <= write_data[5:0];
                4'd1: tree_strength <= write_data[7:0];
                4'd2: activity_strength <= write_data[7:0];
                4'd3: frame_mean <= write_data[11:0];
                4'd4: dead_zone <= write_data[2:0];
                4'd5: qp_min <= write_data[5:0];
                4'd6: qp_max <= write_data[5:0];
                4'd7: frame_width <= write_data[8:0];
                4'd8: frame_height <= write_data[8:0];
                default: lane_enable <= write_data[1:0];
            endcase
            write_toggle <= ~write_toggle;
        end
    end

    // Status snapshot from the clk side
    logic        request_sync;
    logic [15:0] dropped_records;

    aqp_sync u_sync_request (
        .clk (ring_clk),
        .d   (status_request),
        .q   (request_sync)
    );

    // The acknowledge is cleared with the registers. Requests are answered
    // again only six edges after the reset, once the synchroniser holds the
    // request that the clk side left when it stopped. The first snapshot
    // answered is dropped, because after power-up it may hold a value that
    // the counter never had.
    logic acknowledge_hold;
    logic snapshot_armed;
    logic snapshot_answer;

    assign acknowledge_hold = ring_reset | (|ring_reset_history);
    assign snapshot_answer = ~acknowledge_hold & (request_sync != status_acknowledge);

    always_ff @(posedge ring_clk) begin
        if (ring_clear) begin
            status_acknowledge <= 1'b0;
        end else if (~acknowledge_hold) begin
            status_acknowledge <= request_sync;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            snapshot_armed <= 1'b0;
        end else if (snapshot_answer) begin
            snapshot_armed <= 1'b1;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            dropped_records <= 16'd0;
        end else if (snapshot_answer & snapshot_armed) begin
            dropped_records <= status_dropped;
        end
    end

    // Read value, addressed by byte 0 as it arrives
    logic [15:0] read_value;

    always_comb begin
        case (ring_in_data[3:0])
            4'd0: read_value = {10'd0, base_qp};
            4'd1: read_value = {8'd0, tree_strength};
            4'd2: read_value = {8'd0, activity_strength};
            4'd3: read_value = {4'd0, frame_mean};
            4'd4: read_value = {13'd0, dead_zone};
            4'd5: read_value = {10'd0, qp_min};
            4'd6: read_value = {10'd0, qp_max};
            4'd7: read_value = {7'd0, frame_width};
            4'd8: read_value = {7'd0, frame_height};
            4'd9: read_value = {14'd0, lane_enable};
            4'd12: read_value = dropped_records;
            4'd14: read_value = 16'(LANES);
            default: read_value = 16'd0;
        endcase
    end

    // Read replaces bytes 1 and 2. The value is held from byte 0 so that both
    // halves of a status counter come from one snapshot.
    logic        read_active;
    logic [15:0] read_hold;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            read_active <= 1'b0;
        end else if (byte0) begin
            read_active <= armed & ~ring_in_data[7] & (ring_in_data[6:4] == NODE_ADDRESS);
        end else if (~ring_in_strobe) begin
            read_active <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (byte0) begin
            read_hold <= read_value;
        end
    end

    // Forwarding stage
    always_ff @(posedge ring_clk) begin
        if (read_active & byte1) begin
            ring_out_data <= read_hold[15:8];
        end else if (read_active & byte2) begin
            ring_out_data <= read_hold[7:0];
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset_early) begin
            ring_out_strobe <= 1'b0;
        end else begin
            ring_out_strobe <= ring_in_strobe;
        end
    end

endmodule

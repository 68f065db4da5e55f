// The clk side keeps its own copies of the ring registers and loads all of
// them when the synchronised write toggle changes, and once after its own
// reset. While the ring domain is in reset the toggle is followed but not
// acted on, so a ring reset alone never reaches the core. The status counter
// goes back to the ring as snapshots, one per request and acknowledge.
module aqp_config (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [5:0]  ring_base_qp,
    input  logic [7:0]  ring_tree_strength,
    input  logic [7:0]  ring_activity_strength,
    input  logic [11:0] ring_frame_mean,
    input  logic [2:0]  ring_dead_zone,
    input  logic [5:0]  ring_qp_min,
    input  logic [5:0]  ring_qp_max,
    input  logic [8:0]  ring_frame_width,
    input  logic [8:0]  ring_frame_height,
    input  logic [1:0]  ring_lane_enable,
    input  logic        write_toggle,
    input  logic        ring_reset_state,

    output logic        status_request,
    output logic [15:0] status_dropped,
    input  logic        status_acknowledge,

    input  logic [1:0]  dropped_count,

    output logic [5:0]  base_qp,
    output logic [7:0]  tree_strength,
    output logic [7:0]  activity_strength,
    output logic [11:0] frame_mean,
    output logic [2:0]  dead_zone,
    output logic [5:0]  qp_min,
    output logic [5:0]  qp_max,
    output logic [8:0]  frame_width,
    output logic [8:0]  frame_height,
    output logic [1:0]  lane_enable
);

    // Crossings from the ring domain
    logic toggle_sync;
    logic ring_in_reset;
    logic acknowledge_sync;

    aqp_sync u_sync_toggle (
        .clk (clk),
        .d   (write_toggle),
        .q   (toggle_sync)
    );

    aqp_sync u_sync_ring_state (
        .clk (clk),
        .d   (ring_reset_state),
        .q   (ring_in_reset)
    );

    aqp_sync u_sync_acknowledge (
        .clk (clk),
        .d   (status_acknowledge),
        .q   (acknowledge_sync)
    );

    // Load decision
    logic toggle_seen;
    logic reload_pending;
    logic load;

    assign load = ~reset & ~ring_in_reset & (reload_pending | (toggle_sync != toggle_seen));

    always_ff @(posedge clk) begin
        toggle_seen <= toggle_sync;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            reload_pending <= 1'b1;
        end else if (load) begin
            reload_pending <= 1'b0;
        end
    end

    // Copies, clocked only for a load or a reset
    logic copy_clk;

    aqp_clock_gate u_gate (
        .clk       (clk),
        .enable    (reset | load),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        if (reset) begin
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
        end else begin
            base_qp <= ring_base_qp;
            tree_strength <= ring_tree_strength;
            activity_strength <= ring_activity_strength;
            frame_mean <= ring_frame_mean;
            dead_zone <= ring_dead_zone;
            qp_min <= ring_qp_min;
            qp_max <= ring_qp_max;
            frame_width <= ring_frame_width;
            frame_height <= ring_frame_height;
            lane_enable <= ring_lane_enable;
        end
    end

    // Saturating status counter. The increment is registered first, so that
    // the counter starts from flops and not from the router.
    logic [15:0] dropped_records;
    logic [1:0]  dropped_step;
    logic [16:0] dropped_sum;

    always_ff @(posedge clk) begin
        if (reset) begin
            dropped_step <= 2'd0;
        end else begin
            dropped_step <= dropped_count;
        end
    end

    assign dropped_sum = {1'b0, dropped_records} + {15'd0, dropped_step};

    always_ff @(posedge clk) begin
        if (reset) begin
            dropped_records <= 16'd0;
        end else begin
            dropped_records <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
        end
    end

    // Snapshot for the ring. The request follows the inverted acknowledge,
    // so it flips once the ring has answered, and a snapshot is loaded with
    // each flip. A reset of clk leaves the pair alone, because the ring may
    // still act on a request and sample the snapshot. A ring reset clears the
    // acknowledge while the ring is seen in reset, so the request is held then
    // and for two cycles after.
    logic [1:0] ring_reset_seen;
    logic       request_hold;
    logic       snapshot_load;

    always_ff @(posedge clk) begin
        ring_reset_seen <= {ring_reset_seen[0], ring_in_reset};
    end

    assign request_hold = ring_in_reset | (|ring_reset_seen);
    assign snapshot_load = ~request_hold & (acknowledge_sync == status_request);

    always_ff @(posedge clk) begin
        if (~request_hold) begin
            status_request <= ~acknowledge_sync;
        end
    end

    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            status_dropped <= dropped_records;
        end
    end

endmodule

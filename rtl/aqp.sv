// Dropwort-AQP adaptive-QP map generator
module aqp #(
    parameter int LANES = 2,
    parameter int NODE = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,

    input  logic         stat_valid,
    output logic         stat_ready,
    input  logic [175:0] stat_data,

    output logic         prop_valid,
    input  logic         prop_ready,
    output logic [127:0] prop_data,
    output logic         prop_lane,
    output logic         prop_row_odd,
    output logic         prop_last,

    output logic         qp_valid,
    input  logic         qp_ready,
    output logic [63:0]  qp_data,
    output logic         qp_last,

    input  logic [7:0]   ring_in_data,
    input  logic         ring_in_strobe,
    output logic [7:0]   ring_out_data,
    output logic         ring_out_strobe,

    input  logic         scan_en,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Core reset. The port handshake registers take reset_early, one edge
    // before the logic behind them takes reset.
    logic reset_n_sync;
    logic reset_early;
    logic reset;

    aqp_sync u_sync_reset (
        .clk (clk),
        .d   (rst_n),
        .q   (reset_n_sync)
    );

    assign reset_early = ~reset_n_sync;

    always_ff @(posedge clk) begin
        reset <= reset_early;
    end

    // Ring reset
    logic ring_reset_n_sync;
    logic ring_reset_early;
    logic ring_reset;
    logic ring_reset_state;

    aqp_sync u_sync_ring_reset (
        .clk (ring_clk),
        .d   (ring_rst_n),
        .q   (ring_reset_n_sync)
    );

    assign ring_reset_early = ~ring_reset_n_sync;

    always_ff @(posedge ring_clk) begin
        ring_reset <= ring_reset_early;
    end

    // Chains are stitched after synthesis
    assign scan_out = 16'd0;

    // Configuration
    logic [5:0]  ring_base_qp;
    logic [7:0]  ring_tree_strength;
    logic [7:0]  ring_activity_strength;
    logic [11:0] ring_frame_mean;
    logic [2:0]  ring_dead_zone;
    logic [5:0]  ring_qp_min;
    logic [5:0]  ring_qp_max;
    logic [8:0]  ring_frame_width;
    logic [8:0]  ring_frame_height;
    logic [1:0]  ring_lane_enable;
    logic        write_toggle;
    logic        status_request;
    logic [15:0] status_dropped;
    logic        status_acknowledge;

    logic [5:0]  base_qp;
    logic [7:0]  tree_strength;
    logic [7:0]  activity_strength;
    logic [11:0] frame_mean;
    logic [2:0]  dead_zone;
    logic [5:0]  qp_min;
    logic [5:0]  qp_max;
    logic [8:0]  frame_width;
    logic [8:0]  frame_height;
    logic [1:0]  lane_enable;

    // Core signals
    logic [LANES-1:0]           lane_record_valid;
    logic [LANES-1:0][87:0]     lane_record;
    logic [LANES-1:0]           lane_ok;
    logic [LANES-1:0]           lane_swept;
    logic [LANES-1:0][1:0][9:0] window_row_limit;
    logic [LANES-1:0][1:0][9:0] window_column_limit;
    logic [LANES-1:0][1:0]      window_row_full;
    logic [LANES-1:0][8:0]      wrap_column;
    logic [LANES-1:0]           drain_valid;
    logic [LANES-1:0][511:0]    drain_words;
    logic [LANES-1:0]           drain_even;
    logic [LANES-1:0]           drain_odd;
    logic [LANES-1:0]           drain_last;
    logic [LANES-1:0]           drain_credit;
    logic                       mapper_record_valid;
    logic [87:0]                mapper_record;
    logic                       mapper_ok;
    logic [1:0]                 dropped_count;

    aqp_input #(
        .LANES (LANES)
    ) u_input (
        .clk                 (clk),
        .reset               (reset),
        .reset_early         (reset_early),
        .stat_valid          (stat_valid),
        .stat_ready          (stat_ready),
        .stat_data           (stat_data),
        .lane_enable         (lane_enable),
        .lane_ok             (lane_ok),
        .lane_swept          (lane_swept),
        .window_row_limit    (window_row_limit),
        .window_column_limit (window_column_limit),
        .window_row_full     (window_row_full),
        .wrap_column         (wrap_column),
        .mapper_ok           (mapper_ok),
        .lane_record_valid   (lane_record_valid),
        .lane_record         (lane_record),
        .mapper_record_valid (mapper_record_valid),
        .mapper_record       (mapper_record),
        .dropped_count       (dropped_count)
    );

    aqp_lane u_lane0 (
        .clk                 (clk),
        .reset               (reset),
        .scan_en             (scan_en),
        .record_valid        (lane_record_valid[0]),
        .record              (lane_record[0]),
        .frame_width         (frame_width),
        .frame_height        (frame_height),
        .lane_ok             (lane_ok[0]),
        .swept               (lane_swept[0]),
        .drain_valid         (drain_valid[0]),
        .drain_words         (drain_words[0]),
        .drain_even          (drain_even[0]),
        .drain_odd           (drain_odd[0]),
        .drain_last          (drain_last[0]),
        .drain_credit        (drain_credit[0]),
        .window_row_limit    (window_row_limit[0]),
        .window_column_limit (window_column_limit[0]),
        .window_row_full     (window_row_full[0]),
        .wrap_column         (wrap_column[0])
    );

    if (LANES > 1) begin : lane1
        aqp_lane u_lane1 (
            .clk                 (clk),
            .reset               (reset),
            .scan_en             (scan_en),
            .record_valid        (lane_record_valid[1]),
            .record              (lane_record[1]),
            .frame_width         (frame_width),
            .frame_height        (frame_height),
            .lane_ok             (lane_ok[1]),
            .swept               (lane_swept[1]),
            .drain_valid         (drain_valid[1]),
            .drain_words         (drain_words[1]),
            .drain_even          (drain_even[1]),
            .drain_odd           (drain_odd[1]),
            .drain_last          (drain_last[1]),
            .drain_credit        (drain_credit[1]),
            .window_row_limit    (window_row_limit[1]),
            .window_column_limit (window_column_limit[1]),
            .window_row_full     (window_row_full[1]),
            .wrap_column         (wrap_column[1])
        );
    end

    aqp_prop_out #(
        .LANES (LANES)
    ) u_prop_out (
        .clk          (clk),
        .reset        (reset),
        .reset_early  (reset_early),
        .scan_en      (scan_en),
        .drain_valid  (drain_valid),
        .drain_words  (drain_words),
        .drain_even   (drain_even),
        .drain_odd    (drain_odd),
        .drain_last   (drain_last),
        .drain_credit (drain_credit),
        .prop_valid   (prop_valid),
        .prop_ready   (prop_ready),
        .prop_data    (prop_data),
        .prop_lane    (prop_lane),
        .prop_row_odd (prop_row_odd),
        .prop_last    (prop_last)
    );

    aqp_mapper u_mapper (
        .clk               (clk),
        .reset             (reset),
        .reset_early       (reset_early),
        .scan_en           (scan_en),
        .record_valid      (mapper_record_valid),
        .record            (mapper_record),
        .base_qp           (base_qp),
        .tree_strength     (tree_strength),
        .activity_strength (activity_strength),
        .frame_mean        (frame_mean),
        .dead_zone         (dead_zone),
        .qp_min            (qp_min),
        .qp_max            (qp_max),
        .frame_width       (frame_width),
        .frame_height      (frame_height),
        .mapper_ok         (mapper_ok),
        .qp_valid          (qp_valid),
        .qp_ready          (qp_ready),
        .qp_data           (qp_data),
        .qp_last           (qp_last)
    );

    aqp_ring #(
        .LANES (LANES),
        .NODE  (NODE)
    ) u_ring (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .ring_reset_early   (ring_reset_early),
        .ring_reset_state   (ring_reset_state),
        .ring_in_data       (ring_in_data),
        .ring_in_strobe     (ring_in_strobe),
        .ring_out_data      (ring_out_data),
        .ring_out_strobe    (ring_out_strobe),
        .base_qp            (ring_base_qp),
        .tree_strength      (ring_tree_strength),
        .activity_strength  (ring_activity_strength),
        .frame_mean         (ring_frame_mean),
        .dead_zone          (ring_dead_zone),
        .qp_min             (ring_qp_min),
        .qp_max             (ring_qp_max),
        .frame_width        (ring_frame_width),
        .frame_height       (ring_frame_height),
        .lane_enable        (ring_lane_enable),
        .write_toggle       (write_toggle),
        .status_request     (status_request),
        .status_dropped     (status_dropped),
        .status_acknowledge (status_acknowledge)
    );

    aqp_config u_config (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (scan_en),
        .ring_base_qp           (ring_base_qp),
        .ring_tree_strength     (ring_tree_strength),
        .ring_activity_strength (ring_activity_strength),
        .ring_frame_mean        (ring_frame_mean),
        .ring_dead_zone         (ring_dead_zone),
        .ring_qp_min            (ring_qp_min),
        .ring_qp_max            (ring_qp_max),
        .ring_frame_width       (ring_frame_width),
        .ring_frame_height      (ring_frame_height),
        .ring_lane_enable       (ring_lane_enable),
        .write_toggle           (write_toggle),
        .ring_reset_state       (ring_reset_state),
        .status_request         (status_request),
        .status_dropped         (status_dropped),
        .status_acknowledge     (status_acknowledge),
        .dropped_count          (dropped_count),
        .base_qp                (base_qp),
        .tree_strength          (tree_strength),
        .activity_strength      (activity_strength),
        .frame_mean             (frame_mean),
        .dead_zone              (dead_zone),
        .qp_min                 (qp_min),
        .qp_max                 (qp_max),
        .frame_width            (frame_width),
        .frame_height           (frame_height),
        .lane_enable            (lane_enable)
    );

endmodule

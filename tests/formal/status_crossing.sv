// Status snapshot and configuration crossings with both resets and
// free-running, stopping or racing clocks. Every ring load must take a
// snapshot that has not changed since the ring's previous edge, every toggle
// load held data that stood still, and the copies change only after a write
// applied since the last clear and the last load.
module status_crossing (
    input logic       clk,
    input logic       ring_clk,
    input logic       rst_n,
    input logic       ring_rst_n,
    input logic [1:0] dropped_count,
    input logic [7:0] ring_in_data,
    input logic       ring_in_strobe
);

    // Reset pipelines as in aqp
    logic reset_n_sync;
    logic reset_early;
    logic reset;
    logic ring_reset_n_sync;
    logic ring_reset_early;
    logic ring_reset;

    aqp_sync u_sync_reset (.clk(clk), .d(rst_n), .q(reset_n_sync));
    assign reset_early = ~reset_n_sync;
    always_ff @(posedge clk) reset <= reset_early;

    aqp_sync u_sync_ring_reset (.clk(ring_clk), .d(ring_rst_n), .q(ring_reset_n_sync));
    assign ring_reset_early = ~ring_reset_n_sync;
    always_ff @(posedge ring_clk) ring_reset <= ring_reset_early;

    // Ring node and configuration copies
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
    logic [7:0]  ring_out_data;
    logic        ring_out_strobe;
    logic        snapshot_answer;
    logic        snapshot_armed;
    logic        ring_reset_state;
    logic        write_now;
    logic        ring_clear;

    aqp_ring u_ring (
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
        .status_acknowledge (status_acknowledge),
        .snapshot_answer    (snapshot_answer),
        .snapshot_armed     (snapshot_armed),
        .write_now          (write_now),
        .ring_clear         (ring_clear)
    );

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
    logic        config_load;
    logic        reload_pending;

    aqp_config u_config (
        .clk                    (clk),
        .reset                  (reset),
        .scan_en                (1'b0),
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
        .lane_enable            (lane_enable),
        .load                   (config_load),
        .reload_pending         (reload_pending)
    );

    // Edges in formal time
    logic clk_last;
    logic ring_clk_last;
    logic clk_edge;
    logic ring_edge;

    always @($global_clock) begin
        clk_last <= clk;
        ring_clk_last <= ring_clk;
    end

    assign clk_edge = clk & ~clk_last;
    assign ring_edge = ring_clk & ~ring_clk_last;

    // Each reset pin sampled low by at least two edges of its clock. Once
    // both are low, neither rises before each domain is in reset, the clk side
    // has seen the ring in reset, and then the ring and clk sides have each
    // run a few more edges. Power-up starts with both low.
    logic [2:0] low_edges;
    logic [2:0] ring_low_edges;
    logic [2:0] overlap_edges;
    logic [2:0] overlap_phase;
    logic       started;
    logic       powered;
    logic       rst_n_last;
    logic       ring_rst_n_last;
    logic       overlap_edge;

    initial started = 1'b0;
    initial powered = 1'b0;

    always @* begin
        case (overlap_phase)
            3'd1: overlap_edge = clk_edge;
            3'd2: overlap_edge = ring_edge;
            3'd3: overlap_edge = clk_edge;
            default: overlap_edge = 1'b0;
        endcase
    end

    always @($global_clock) begin
        started <= 1'b1;
        powered <= powered | (overlap_phase == 3'd4);
        rst_n_last <= rst_n;
        ring_rst_n_last <= ring_rst_n;
        if (rst_n) begin
            low_edges <= 3'd0;
        end else if (clk_edge && !rst_n_last && low_edges != 3'd7) begin
            low_edges <= low_edges + 3'd1;
        end
        if (ring_rst_n) begin
            ring_low_edges <= 3'd0;
        end else if (ring_edge && !ring_rst_n_last && ring_low_edges != 3'd7) begin
            ring_low_edges <= ring_low_edges + 3'd1;
        end
        if (rst_n || ring_rst_n) begin
            overlap_phase <= 3'd0;
            overlap_edges <= 3'd0;
        end else if (overlap_phase == 3'd0) begin
            if (low_edges >= 3'd4 && ring_low_edges >= 3'd3) begin
                overlap_phase <= 3'd1;
            end
        end else if (overlap_phase != 3'd4 && overlap_edge) begin
            if (overlap_edges == (overlap_phase == 3'd2 ? 3'd3 : 3'd2)) begin
                overlap_phase <= overlap_phase + 3'd1;
                overlap_edges <= 3'd0;
            end else begin
                overlap_edges <= overlap_edges + 3'd1;
            end
        end
    end

    // While ring_rst_n is low, while a command is on the ring, and for six
    // ring edges after either, clk runs at least three times as fast as ring_clk:
    // three clk edges after each ring edge and no later than the next.
    // Otherwise either clock may stop or run at any rate.
    logic [1:0] clk_since_ring;
    logic [2:0] ring_quiet_edges;

    always @($global_clock) begin
        if (ring_edge) begin
            clk_since_ring <= 2'd0;
        end else if (clk_edge && clk_since_ring != 2'd3) begin
            clk_since_ring <= clk_since_ring + 2'd1;
        end
        if (!ring_rst_n || ring_in_strobe) begin
            ring_quiet_edges <= 3'd0;
        end else if (ring_edge && ring_quiet_edges != 3'd7) begin
            ring_quiet_edges <= ring_quiet_edges + 3'd1;
        end
    end

    always @* begin
        if (started && ring_edge && ring_quiet_edges < 3'd6) begin
            assume ({1'b0, clk_since_ring} + {2'b00, clk_edge} >= 3'd3);
        end
    end

    always @* begin
        if (!started) begin
            assume (!rst_n);
            assume (!ring_rst_n);
            assume (low_edges == 3'd0);
            assume (ring_low_edges == 3'd0);
            assume (overlap_phase == 3'd0);
            assume (overlap_edges == 3'd0);
            assume (!core_reset_seen);
            assume (ring_quiet_edges == 3'd0);
            assume (!ring_reset_seen);
            assume (!write_pending);
            assume (ring_run_edges == 3'd0);
        end
        if (started && rst_n && !rst_n_last) begin
            assume (low_edges >= 3'd2);
        end
        if (started && ring_rst_n && !ring_rst_n_last) begin
            assume (ring_low_edges >= 3'd2);
        end
        if (started && !rst_n_last && !ring_rst_n_last && overlap_phase != 3'd4) begin
            assume (!rst_n);
            assume (!ring_rst_n);
        end
    end

    // A ring load is an answered request
    logic [15:0] dropped_last;
    logic        acknowledge_last;
    logic        ring_reset_last;
    logic        answer_last;
    logic        changed;
    logic        dirty;
    logic        ring_load;

    always @($global_clock) begin
        dropped_last <= status_dropped;
        acknowledge_last <= status_acknowledge;
        ring_reset_last <= ring_reset;
        answer_last <= snapshot_answer & snapshot_armed;
        dirty <= ring_edge ? 1'b0 : (dirty | changed);
    end

    assign changed = status_dropped != dropped_last;
    assign ring_load = ring_edge & answer_last;

    // Checked from the end of the power-up reset on
    always @* begin
        if (powered && ring_load) begin
            assert (!dirty && !changed);
        end
    end

    // Held configuration still since the previous clk edge at each load that
    // a write toggle starts. The reload after a reset of clk samples it at any
    // time, and the toggle of a write that meets it loads again.
    logic [76:0] held;
    logic [76:0] held_last;
    logic        held_dirty;
    logic        toggle_load_last;

    assign held = {ring_base_qp, ring_tree_strength, ring_activity_strength, ring_frame_mean,
                   ring_dead_zone, ring_qp_min, ring_qp_max, ring_frame_width, ring_frame_height,
                   ring_lane_enable};

    always @($global_clock) begin
        held_last <= held;
        held_dirty <= clk_edge ? 1'b0 : (held_dirty | (held != held_last));
        toggle_load_last <= config_load & ~reload_pending;
    end

    always @* begin
        if (powered && clk_edge && toggle_load_last) begin
            assert (!held_dirty && held == held_last);
        end
    end

    // Copies changed only by a reset of clk, the reload after it, or a load
    // that follows a write applied since the last ring clear and the last
    // toggle load. A ring reset with no write leaves them as they were.
    logic [76:0] copies;
    logic [76:0] copies_last;
    logic        reload_last;
    logic        write_last;
    logic        clear_last;
    logic        write_pending;

    assign copies = {base_qp, tree_strength, activity_strength, frame_mean, dead_zone, qp_min,
                     qp_max, frame_width, frame_height, lane_enable};

    always @($global_clock) begin
        copies_last <= copies;
        reload_last <= reset | reload_pending;
        write_last <= write_now;
        clear_last <= ring_clear;
        if (ring_edge && write_last) begin
            write_pending <= 1'b1;
        end else if ((ring_edge && clear_last) || (clk_edge && toggle_load_last)) begin
            write_pending <= 1'b0;
        end
    end

    always @* begin
        if (powered && clk_edge && toggle_load_last) begin
            assert (write_pending);
        end
        if (powered && clk_edge && !reload_last && copies != copies_last) begin
            assert (write_pending);
        end
    end

    // The ring answers again from the sixth edge after its first edge out of
    // reset (specification, Clocks and crossings).
    logic [2:0] ring_run_edges;
    logic       answer_any_last;

    always @($global_clock) begin
        answer_any_last <= snapshot_answer;
        if (ring_edge) begin
            if (ring_reset_last) begin
                ring_run_edges <= 3'd0;
            end else if (ring_run_edges != 3'd7) begin
                ring_run_edges <= ring_run_edges + 3'd1;
            end
        end
    end

    always @* begin
        if (powered && ring_edge && answer_any_last) begin
            assert (ring_run_edges >= 3'd6);
        end
    end

    // Reachability: loads after power-up, after a reset of clk alone and after
    // a reset of the ring alone
    logic core_reset_seen;
    logic ring_reset_seen;

    always @($global_clock) begin
        if (!powered) begin
            core_reset_seen <= 1'b0;
            ring_reset_seen <= 1'b0;
        end else begin
            if (reset && ring_rst_n) begin
                core_reset_seen <= 1'b1;
            end
            if (ring_reset && rst_n) begin
                ring_reset_seen <= 1'b1;
            end
        end
    end

    always @* begin
        cover (powered && ring_load && status_dropped != 16'd0);
        cover (core_reset_seen && !reset && ring_load);
        cover (ring_reset_seen && !ring_reset && ring_load);
        cover (ring_reset_seen && !ring_reset && clk_edge && toggle_load_last);
    end

endmodule

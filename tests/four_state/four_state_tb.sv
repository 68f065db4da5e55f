// Control outputs of aqp stay known after reset, with idle inputs
`timescale 1ns/1ps
module four_state_tb;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic stat_ready;
    logic prop_valid;
    logic [127:0] prop_data;
    logic prop_lane;
    logic prop_last;
    logic qp_valid;
    logic [63:0] qp_data;
    logic qp_last;
    logic [7:0] ring_out_data;
    logic ring_out_strobe;
    logic [15:0] scan_out;
    integer cycle;
    integer unknown;
    integer apply_reset;
    integer ready_seen;

    always #0.42085 clk = ~clk;
    always #2.5 ring_clk = ~ring_clk;

    aqp dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .stat_valid(1'b0),
        .stat_ready(stat_ready),
        .stat_data(176'd0),
        .prop_valid(prop_valid),
        .prop_ready(1'b1),
        .prop_data(prop_data),
        .prop_lane(prop_lane),
        .prop_last(prop_last),
        .qp_valid(qp_valid),
        .qp_ready(1'b1),
        .qp_data(qp_data),
        .qp_last(qp_last),
        .ring_in_data(8'd0),
        .ring_in_strobe(1'b0),
        .ring_out_data(ring_out_data),
        .ring_out_strobe(ring_out_strobe),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // Resets, unless a run asks to leave them out
    initial begin
        apply_reset = 1;
        if ($test$plusargs("no_reset"))
            apply_reset = 0;
        rst_n = apply_reset ? 1'b0 : 1'bx;
        ring_rst_n = apply_reset ? 1'b0 : 1'bx;
        repeat (12) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // Control outputs from 8 ring cycles after release
    initial begin
        unknown = 0;
        ready_seen = 0;
        repeat (20) @(posedge ring_clk);
        for (cycle = 0; cycle < 1500; cycle = cycle + 1) begin
            @(negedge clk);
            if ((^{stat_ready, prop_valid, qp_valid, ring_out_strobe}) === 1'bx) begin
                if (unknown < 10)
                    $display("unknown control output at cycle %0d: stat_ready %b prop_valid %b qp_valid %b ring_out_strobe %b",
                             cycle, stat_ready, prop_valid, qp_valid, ring_out_strobe);
                unknown = unknown + 1;
            end
            if (stat_ready === 1'b1)
                ready_seen = 1;
        end
        if (unknown == 0 && ready_seen == 0)
            $display("stat_ready never rose after the sweep");
        if (unknown == 0 && ready_seen == 1)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL: %0d unknown samples", unknown);
        $finish;
    end
endmodule

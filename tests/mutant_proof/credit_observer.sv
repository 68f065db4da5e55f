// aqp_mapper_output with mapper_ok seen only where admission samples it
module credit_observer (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_early,
    input  logic        scan_en,

    input  logic        record_taken,
    input  logic        record_last,
    output logic        mapper_ok_sampled,

    input  logic        qp_in_valid,
    input  logic [5:0]  qp_in,
    input  logic        qp_in_last,

    output logic        qp_valid,
    input  logic        qp_ready,
    output logic [63:0] qp_data,
    output logic        qp_last
);

    logic mapper_ok;

    aqp_mapper_output u_output (
        .clk          (clk),
        .reset        (reset),
        .reset_early  (reset_early),
        .scan_en      (scan_en),
        .record_taken (record_taken),
        .record_last  (record_last),
        .mapper_ok    (mapper_ok),
        .qp_in_valid  (qp_in_valid),
        .qp_in        (qp_in),
        .qp_in_last   (qp_in_last),
        .qp_valid     (qp_valid),
        .qp_ready     (qp_ready),
        .qp_data      (qp_data),
        .qp_last      (qp_last)
    );

    // Admission turn phase of aqp_input
    logic phase;

    always_ff @(posedge clk) begin
        if (reset) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    assign mapper_ok_sampled = mapper_ok & ~phase;

endmodule

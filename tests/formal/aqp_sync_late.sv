// Formal stand-in for aqp_sync: a first stage that samples a level changed
// since its previous edge may resolve to the old level for one cycle.
module aqp_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic d,
    output logic q
);

    (* anyseq *) logic late;
    logic d_seen;
    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
        d_seen <= d;
        stage[0] <= (late && d != d_seen) ? d_seen : d;
        for (int i = 1; i < STAGES; i++) begin
            stage[i] <= stage[i-1];
        end
    end

    assign q = stage[STAGES-1];

endmodule

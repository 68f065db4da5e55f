// Plain behavioural SRAM for gate-level benches
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);
    reg [127:0] memory [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in)
            memory[addr_in] <= wd_in;
        else if (ce_in)
            rd_out <= memory[addr_in];
    end
endmodule

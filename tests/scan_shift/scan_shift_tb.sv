// Shift a pseudo-random stream through every scan chain and compare it at scan_out
`timescale 1ns/1ps
module scan_shift_tb;
    localparam integer DEPTH = 4096;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;
    logic [15:0] state [0:15];
    logic sent [0:16 * DEPTH - 1];
    integer length [0:15];
    integer inverted [0:15];
    integer wrong [0:15];
    integer unknown [0:15];
    integer checked [0:15];
    integer file;
    integer index;
    integer chain_length;
    integer parity;
    integer longest;
    integer cycles;
    integer cycle;
    integer chain;
    integer failures;
    string chains_path;
    logic expected;

    // Shift mode: both clocks at 10 ns, in phase
    always #5 clk = ~clk;
    always #5 ring_clk = ~ring_clk;

    aqp dut (
        .clk(clk),
        .rst_n(rst_n),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .stat_valid(1'b0),
        .stat_ready(),
        .stat_data(176'd0),
        .prop_valid(),
        .prop_ready(1'b1),
        .prop_data(),
        .prop_lane(),
        .prop_last(),
        .qp_valid(),
        .qp_ready(1'b1),
        .qp_data(),
        .qp_last(),
        .ring_in_data(8'd0),
        .ring_in_strobe(1'b0),
        .ring_out_data(),
        .ring_out_strobe(),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Chain lengths and inversions as traced in the database
    initial begin
        for (chain = 0; chain < 16; chain = chain + 1)
            length[chain] = 0;
        if (!$value$plusargs("chains=%s", chains_path))
            $fatal(1, "no +chains file given");
        file = $fopen(chains_path, "r");
        if (file == 0)
            $fatal(1, "cannot read %s", chains_path);
        while ($fscanf(file, "%d %d %d", index, chain_length, parity) == 3) begin
            length[index] = chain_length;
            inverted[index] = parity;
        end
        $fclose(file);
        // A fault run states one chain's inversion wrongly.
        if ($value$plusargs("flip_parity=%d", index))
            inverted[index] = !inverted[index];
        longest = 0;
        for (chain = 0; chain < 16; chain = chain + 1) begin
            if (length[chain] == 0)
                $fatal(1, "chain %0d is missing from %s", chain, chains_path);
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = 2 * longest + 32;
        if (cycles > DEPTH)
            $fatal(1, "longest chain of %0d flops needs more than %0d cycles", longest, DEPTH);

        // Reset, then shift with scan_en held high
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        // Each chain gets a 16-bit LFSR stream of its own, which has no short period, so a chain
        // one flop long or short, or joined to another chain's port, is seen as wrong.
        for (chain = 0; chain < 16; chain = chain + 1) begin
            state[chain] = 16'hace1 + 16'h0101 * chain[15:0];
            wrong[chain] = 0;
            unknown[chain] = 0;
            checked[chain] = 0;
        end
        failures = 0;

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < 16; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain * DEPTH + cycle - length[chain]] ^ inverted[chain][0];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)
                            unknown[chain] = unknown[chain] + 1;
                        else
                            wrong[chain] = wrong[chain] + 1;
                        if (failures < 20)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                     scan_out[chain], expected);
                        failures = failures + 1;
                    end
                end
                sent[chain * DEPTH + cycle] = state[chain][0];
                scan_in[chain] = state[chain][0];
                state[chain] = state[chain][0] ? (state[chain] >> 1) ^ 16'hb400 : state[chain] >> 1;
            end
        end

        // Summary
        for (chain = 0; chain < 16; chain = chain + 1)
            $display("chain %2d  %5d flops  %-13s  %5d bits checked  %0d wrong  %0d unknown", chain,
                     length[chain], inverted[chain] ? "inverting" : "non-inverting", checked[chain],
                     wrong[chain], unknown[chain]);
        if (failures == 0)
            $display("SCAN SHIFT PASS: 16 chains, %0d cycles", cycles);
        else
            $display("SCAN SHIFT FAIL: %0d wrong or unknown bits", failures);
        $finish;
    end
endmodule

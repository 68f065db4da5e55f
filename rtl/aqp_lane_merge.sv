// Read-modify-write of one bank word: saturating add of the selected field and merge

module aqp_lane_merge (
    input  logic [127:0] read_word,
    input  logic [127:0] pending_word,
    input  logic         forward,
    input  logic [7:0]   field,
    input  logic [15:0]  current,
    input  logic [16:0]  part,
    input  logic         clear,
    output logic [127:0] merged_word
);

    logic [16:0] total;
    logic        overflow;

    // Saturating add. A part of 65,536 or more saturates whatever the field holds.
    assign total = {1'b0, current} + {1'b0, part[15:0]};

    assign overflow = total[16] | part[16];

    // Merge. The keep and add terms are formed from early selects, so that only the sum and
    // the overflow reach the last gate late.
    always_comb begin
        for (int index = 0; index < 8; index++) begin
            logic add;
            logic keep_read;
            logic keep_pending;

            add = field[index] && !clear;
            keep_read = !field[index] && !forward && !clear;
            keep_pending = !field[index] && forward && !clear;
            merged_word[16 * index +: 16] = ({16{add}} & total[15:0])
                | {16{add && overflow}}
                | ({16{keep_read}} & read_word[16 * index +: 16])
                | ({16{keep_pending}} & pending_word[16 * index +: 16]);
        end
    end

endmodule

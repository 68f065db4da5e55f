// Mapper QP beats, output FIFO and admission credit
module aqp_mapper_output (
    input  logic        clk,
    input  logic        reset,
    input  logic        reset_early,
    input  logic        scan_en,

    input  logic        record_taken,
    input  logic        record_last,
    output logic        mapper_ok,

    input  logic        qp_in_valid,
    input  logic [5:0]  qp_in,
    input  logic        qp_in_last,

    output logic        qp_valid,
    input  logic        qp_ready,
    output logic [63:0] qp_data,
    output logic        qp_last
);

    localparam int DEPTH = 4;

    // Beats reserved from the first record of each beat until its pop.
    // mapper_ok allows two more because the records accepted at the next two
    // boundaries are not counted here yet.
    logic [2:0] slot;
    logic [2:0] reserved;
    logic [2:0] reserved_next;
    logic       beat_opened;
    logic       pop;

    assign beat_opened = record_taken & (slot == 3'd0);
    assign pop = qp_valid & qp_ready;
    assign reserved_next = reserved + {2'd0, beat_opened} - {2'd0, pop};

    always_ff @(posedge clk) begin
        if (reset) begin
            slot <= 3'd0;
            reserved <= 3'd0;
            mapper_ok <= 1'b0;
        end else begin
            if (record_taken) begin
                slot <= record_last ? 3'd0 : slot + 3'd1;
            end
            reserved <= reserved_next;
            mapper_ok <= reserved_next <= 3'(DEPTH - 2);
        end
    end

    // Beat packing
    logic [5:0] fields [8];
    logic [2:0] position;
    logic       push;
    logic [5:0] push_fields [8];

    assign push = qp_in_valid & (qp_in_last | (position == 3'd7));

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            if (3'(j) < position) begin
                push_fields[j] = fields[j];
            end else if (3'(j) == position) begin
                push_fields[j] = qp_in;
            end else begin
                push_fields[j] = 6'd0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (qp_in_valid) begin
            fields[position] <= qp_in;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            position <= 3'd0;
        end else if (qp_in_valid) begin
            position <= (push) ? 3'd0 : position + 3'd1;
        end
    end

    // FIFO
    logic [5:0] entry_fields [DEPTH][8];
    logic       entry_last [DEPTH];
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic [2:0] count_next;

    for (genvar e = 0; e < DEPTH; e++) begin : entry
        logic entry_clk;

        aqp_clock_gate u_gate (
            .clk       (clk),
            .enable    (push & (write_pointer == 2'(e))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [5:0] stored_fields [8];
        logic       stored_last;

        always_ff @(posedge entry_clk) begin
            stored_fields <= push_fields;
            stored_last <= qp_in_last;
        end

        assign entry_fields[e] = stored_fields;
        assign entry_last[e] = stored_last;
    end

    assign count_next = reset ? 3'd0 : count + {2'd0, push} - {2'd0, pop};

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
        end
        count <= count_next;
    end

    always_ff @(posedge clk) begin
        if (reset_early) begin
            qp_valid <= 1'b0;
        end else begin
            qp_valid <= count_next != 3'd0;
        end
    end

    // Port
    always_comb begin
        for (int j = 0; j < 8; j++) begin
            qp_data[8*j +: 8] = {2'd0, entry_fields[read_pointer][j]};
        end
    end

    assign qp_last = entry_last[read_pointer];

endmodule

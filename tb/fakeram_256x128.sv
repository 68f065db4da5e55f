// Bench model of the ASAP7 fakeram_256x128 macro, with a log of its accesses

package aqp_bench_pkg;

  typedef struct {
    longint cycle;
    int bank;
    int address;
    bit [127:0] data;
  } bank_write_t;

  // Core clock edge count, advanced by the bench at every falling edge
  longint cycle = 0;

  typedef struct {
    longint cycle;
    int bank;
    int address;
  } bank_read_t;

  int banks = 0;
  bank_write_t writes[$];
  bank_read_t reads[$];

  function automatic void note_write(int bank, int address, bit [127:0] data);
    bank_write_t entry;
    entry.cycle = cycle;
    entry.bank = bank;
    entry.address = address;
    entry.data = data;
    writes.push_back(entry);
  endfunction

  function automatic void note_read(int bank, int address);
    bank_read_t entry;
    entry.cycle = cycle;
    entry.bank = bank;
    entry.address = address;
    reads.push_back(entry);
  endfunction

endpackage

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 128;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;
  parameter corrupt_mem_on_X_p = 1;

  output logic [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  logic [BITS-1:0] memory [0:WORD_DEPTH-1];
  int bank;

  // Numbering by elaboration order works in a flat netlist as well, and the
  // bench learns which lane and bank each number stands for from the writes.
  // The contents start random, as a real macro's do, so that only the sweep
  // after reset can make the window zero.
  initial begin
    bank = aqp_bench_pkg::banks;
    aqp_bench_pkg::banks = aqp_bench_pkg::banks + 1;
    rd_out = '0;
    for (int word = 0; word < WORD_DEPTH; word++) begin
      memory[word] = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // Read, write and log
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
        aqp_bench_pkg::note_write(bank, int'(addr_in), wd_in);
      end else begin
        aqp_bench_pkg::note_read(bank, int'(addr_in));
      end
    end
  end

endmodule

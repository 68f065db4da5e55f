// Self-checking top-level testbench of aqp

module aqp_tb;

  localparam int STIMULUS_DEPTH = 1 << 16;
  localparam int BEAT_DEPTH = 1 << 15;
  localparam int RECORD_DEPTH = 1 << 16;
  localparam int LANES = 2;
  localparam int BANKS = 4;
  localparam int LATENCY = 17;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam int WINDOW_HOLD = 128;

  localparam int RING_WRITE = 0;
  localparam int RING_RESET = 1;
  localparam int RING_READ = 2;

  typedef struct {
    longint accepted;
    bit [87:0] data;
    bit [35:0] parts;
    longint lost_after;
    longint written;
  } lane_record_t;

  typedef struct {
    int kind;
    bit [23:0] command;
  } ring_event_t;

  typedef struct {
    longint cycle;
    bit mapper;
  } beat_entry_t;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;

  logic stat_valid = 1'b0;
  logic stat_ready;
  logic [175:0] stat_data = '0;

  logic prop_valid;
  logic prop_ready = 1'b1;
  logic [127:0] prop_data;
  logic prop_lane;
  logic prop_row_odd;
  logic prop_last;

  logic qp_valid;
  logic qp_ready = 1'b1;
  logic [63:0] qp_data;
  logic qp_last;

  logic [7:0] ring_in_data = '0;
  logic ring_in_strobe = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_strobe;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  aqp dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .stat_valid(stat_valid),
    .stat_ready(stat_ready),
    .stat_data(stat_data),
    .prop_valid(prop_valid),
    .prop_ready(prop_ready),
    .prop_data(prop_data),
    .prop_lane(prop_lane),
    .prop_row_odd(prop_row_odd),
    .prop_last(prop_last),
    .qp_valid(qp_valid),
    .qp_ready(qp_ready),
    .qp_data(qp_data),
    .qp_last(qp_last),
    .ring_in_data(ring_in_data),
    .ring_in_strobe(ring_in_strobe),
    .ring_out_data(ring_out_data),
    .ring_out_strobe(ring_out_strobe),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int seed = 1;
  bit backpressure = 1'b0;
  real clk_period_ns = 0.8417;

  // Messages and errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at cycle %0d: %s", aqp_bench_pkg::cycle, message);
    end
  endfunction

  // Seeded random numbers (xorshift)
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [175:0] random_beat();
    return 176'({random_next(), random_next(), random_next(), random_next(), random_next(), random_next()});
  endfunction

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("core clock period %0.4f ns", clk_period_ns);
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The odd offset keeps ring_clk edges off the core clock's grid.
  initial begin
    #1.37;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  always @(negedge clk) begin
    aqp_bench_pkg::cycle = aqp_bench_pkg::cycle + 1;
  end

  // Case files
  // Each prop stream entry is {pass, data}, the pass counted per lane from 0.
  bit [179:0] stimulus [0:STIMULUS_DEPTH];
  bit [135:0] prop_even0 [0:BEAT_DEPTH];
  bit [135:0] prop_odd0 [0:BEAT_DEPTH];
  bit [135:0] prop_even1 [0:BEAT_DEPTH];
  bit [135:0] prop_odd1 [0:BEAT_DEPTH];
  bit [64:0] qp_expected [0:BEAT_DEPTH];
  bit [35:0] parts0 [0:RECORD_DEPTH];
  bit [35:0] parts1 [0:RECORD_DEPTH];
  bit [15:0] status_expected [0:1];

  int stimulus_count = 0;
  int prop_count [LANES][2];
  int qp_count = 0;
  int parts_count [LANES];
  string case_name = "";

  function automatic int entry_count(string file, bit [179:0] first, int depth, bit may_be_empty);
    if ((first == 0 && !may_be_empty) || first > 180'(depth)) begin
      fail($sformatf("%s is missing, empty or longer than the bench holds (%0d entries)", file, depth));
      return 0;
    end
    return int'(first);
  endfunction

  function automatic bit [135:0] prop_entry(int lane, int parity, int index);
    case ({lane == 1, parity == 1})
      2'b00: return prop_even0[index];
      2'b01: return prop_odd0[index];
      2'b10: return prop_even1[index];
      default: return prop_odd1[index];
    endcase
  endfunction

  function automatic void set_prop_entry(int lane, int parity, int index, bit [135:0] value);
    case ({lane == 1, parity == 1})
      2'b00: prop_even0[index] = value;
      2'b01: prop_odd0[index] = value;
      2'b10: prop_even1[index] = value;
      default: prop_odd1[index] = value;
    endcase
  endfunction

  function automatic string parity_name(int parity);
    return (parity == 0) ? "even" : "odd";
  endfunction

  task automatic load_case(input string name);
    string folder;
    string file;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    stimulus[0] = '0;
    prop_even0[0] = '0;
    prop_odd0[0] = '0;
    prop_even1[0] = '0;
    prop_odd1[0] = '0;
    qp_expected[0] = '0;
    parts0[0] = '0;
    parts1[0] = '0;
    status_expected[0] = '0;
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "prop0_even.hex"}, prop_even0);
    $readmemh({folder, "prop0_odd.hex"}, prop_odd0);
    $readmemh({folder, "prop1_even.hex"}, prop_even1);
    $readmemh({folder, "prop1_odd.hex"}, prop_odd1);
    $readmemh({folder, "qp.hex"}, qp_expected);
    $readmemh({folder, "parts0.hex"}, parts0);
    $readmemh({folder, "parts1.hex"}, parts1);
    $readmemh({folder, "status.hex"}, status_expected);
    stimulus_count = entry_count({folder, "stimulus.hex"}, stimulus[0], STIMULUS_DEPTH, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        file = $sformatf("%sprop%0d_%s.hex", folder, lane, parity_name(parity));
        prop_count[lane][parity] = entry_count(file, 180'(prop_entry(lane, parity, 0)), BEAT_DEPTH, 1'b1);
      end
    end
    qp_count = entry_count({folder, "qp.hex"}, 180'(qp_expected[0]), BEAT_DEPTH, 1'b1);
    parts_count[0] = entry_count({folder, "parts0.hex"}, 180'(parts0[0]), RECORD_DEPTH, 1'b1);
    parts_count[1] = entry_count({folder, "parts1.hex"}, 180'(parts1[0]), RECORD_DEPTH, 1'b1);
    if (status_expected[0] != 1) begin
      fail($sformatf("%sstatus.hex does not hold one entry", folder));
    end
    $display("case %s: %0d stimulus entries, prop beats %0d even and %0d odd in lane 0, %0d even and %0d odd in lane 1, %0d QP beats, %0d and %0d lane records",
             name, stimulus_count, prop_count[0][0], prop_count[0][1], prop_count[1][0], prop_count[1][1], qp_count,
             parts_count[0], parts_count[1]);
  endtask

  // Ring register file as the ring side holds it
  int unsigned ring_registers [16];
  int unsigned core_lane_enable = 3;

  function automatic int unsigned register_mask(int address);
    case (address)
      0: return 32'h3f;
      1: return 32'hff;
      2: return 32'hff;
      3: return 32'hfff;
      4: return 32'h7;
      5: return 32'h3f;
      6: return 32'h3f;
      7: return 32'h1ff;
      8: return 32'h1ff;
      9: return 32'h3;
      default: return 32'h0;
    endcase
  endfunction

  function automatic int unsigned register_reset(int address);
    case (address)
      0: return 32;
      1: return 128;
      2: return 64;
      6: return 51;
      7: return 480;
      8: return 270;
      9: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic void reset_ring_registers();
    for (int address = 0; address < 16; address++) begin
      ring_registers[address] = register_reset(address);
    end
  endfunction

  // The counter at 12 changes with traffic, so only the final read checks it.
  function automatic bit register_known(int address, output int unsigned value);
    value = 0;
    if (address == 12) begin
      return 1'b0;
    end
    if (address == 14) begin
      value = LANES;
    end else if (address <= 9) begin
      value = ring_registers[address];
    end
    return 1'b1;
  endfunction

  // Write applied by the node
  function automatic void apply_ring_write(bit [23:0] command);
    int address;
    address = int'(command[19:16]);
    if (command[23] && command[22:20] == 3'd0 && address <= 9) begin
      ring_registers[address] = int'(command[15:0]) & register_mask(address);
    end
  endfunction

  // Port monitor state
  longint port_edges = 0;
  bit [2:0] reset_history = '0;
  bit beat_taken = 1'b0;
  int beats_accepted = 0;
  int lane_accepted [LANES];
  int prop_received [LANES][2];
  int word_open [LANES];
  bit lane_in_pass [LANES];
  int lane_passes_open [LANES];
  longint lane_quiet_from [LANES];
  int qp_received = 0;
  int dropped_by_bench = 0;
  longint writes_checked_from = NEVER;
  longint drains_checked_from = NEVER;
  longint pairing_gap_from = NEVER;
  longint pairing_gap_to = -1;
  longint watchdog_cycles = 200000;
  lane_record_t lane_records [LANES][$];
  beat_entry_t beat_log[$];
  bit own_traffic = 1'b0;

  // A lane's next pass can start while the last beats of the one before
  // still wait in the prop FIFO, so passes are counted, not flagged.
  function automatic void take_lane_record(int lane, longint clock_edge, bit [87:0] data);
    lane_record_t record;
    int index;
    bit last;
    index = lane_accepted[lane];
    lane_accepted[lane]++;
    last = data[87];
    record.accepted = clock_edge;
    record.data = data;
    record.parts = '0;
    record.lost_after = NEVER;
    record.written = -1;
    if (!lane_in_pass[lane]) begin
      lane_passes_open[lane]++;
    end
    lane_in_pass[lane] = !last;
    if (clock_edge + LATENCY + 8 > lane_quiet_from[lane]) begin
      lane_quiet_from[lane] = clock_edge + LATENCY + 8;
    end
    if (own_traffic) begin
      record.parts = '0;
    end else if (index >= parts_count[lane]) begin
      fail($sformatf("lane %0d accepted record %0d, but %s lists %0d", lane, index, case_name, parts_count[lane]));
    end else begin
      record.parts = (lane == 0) ? parts0[index + 1] : parts1[index + 1];
    end
    lane_records[lane].push_back(record);
  endfunction

  // One accepted beat, routed as the admission rules say
  function automatic void take_beat(logic [175:0] data, longint clock_edge);
    bit [1:0] first;
    bit [1:0] second;
    beat_entry_t entry;
    first = data[83:82];
    second = data[171:170];
    beat_taken = 1'b1;
    beats_accepted++;
    entry.cycle = clock_edge;
    entry.mapper = (first == 2'd3) || (second == 2'd3);
    beat_log.push_back(entry);

    if (first == 2'd1 || first == 2'd2) begin
      if (core_lane_enable[int'(first) - 1]) begin
        take_lane_record(int'(first) - 1, clock_edge, data[87:0]);
      end else begin
        dropped_by_bench++;
      end
    end

    if (second != 2'd0 && second == first) begin
      dropped_by_bench++;
    end else if (second == 2'd1 || second == 2'd2) begin
      if (core_lane_enable[int'(second) - 1]) begin
        take_lane_record(int'(second) - 1, clock_edge, data[175:88]);
      end else begin
        dropped_by_bench++;
      end
    end
  endfunction

  // One prop beat against the next entry of its lane's stream. The two beats
  // of a word come one after the other among the lane's beats, and prop_last
  // marks the beat after which neither stream holds a beat of its pass.
  function automatic void check_prop_beat();
    int lane;
    int parity;
    int other;
    int index;
    int other_index;
    bit [135:0] expected;
    bit [135:0] other_next;
    bit [135:0] following;
    bit [7:0] pass;
    bit signed [7:0] pass_step;
    bit last_expected;
    lane = int'(prop_lane);
    parity = int'(prop_row_odd);
    other = 1 - parity;
    index = prop_received[lane][parity];
    other_index = prop_received[lane][other];
    prop_received[lane][parity]++;

    if (index >= prop_count[lane][parity]) begin
      fail($sformatf("lane %0d %s stream: beat %0d is one too many (last %0d, data %h)",
                     lane, parity_name(parity), index, prop_last, prop_data));
      return;
    end
    expected = prop_entry(lane, parity, index + 1);
    pass = expected[135:128];
    other_next = (other_index < prop_count[lane][other]) ? prop_entry(lane, other, other_index + 1) : '0;

    // Words whole
    if (index % 2 == 0) begin
      if (word_open[lane] >= 0) begin
        fail($sformatf("lane %0d %s stream: beat %0d starts a word while the second beat of a %s word is due",
                       lane, parity_name(parity), index, parity_name(word_open[lane])));
      end
      word_open[lane] = parity;
    end else begin
      if (word_open[lane] != parity) begin
        fail($sformatf("lane %0d %s stream: beat %0d, the second of its word, does not follow the first",
                       lane, parity_name(parity), index));
      end
      word_open[lane] = -1;
    end

    if (prop_data != expected[127:0]) begin
      if (other_index < prop_count[lane][other] && prop_data == other_next[127:0]) begin
        fail($sformatf("lane %0d: beat with prop_row_odd %0d holds beat %0d of the %s stream (%h), expected beat %0d of the %s stream (%h)",
                       lane, parity, other_index, parity_name(other), prop_data, index, parity_name(parity), expected[127:0]));
      end else begin
        fail($sformatf("lane %0d %s stream: beat %0d of pass %0d, expected %h, seen %h",
                       lane, parity_name(parity), index, pass, expected[127:0], prop_data));
      end
    end

    // Passes do not overlap
    pass_step = pass - other_next[135:128];
    if (other_index < prop_count[lane][other] && pass_step > 0) begin
      fail($sformatf("lane %0d %s stream: beat %0d of pass %0d while the %s stream still holds beat %0d of pass %0d",
                     lane, parity_name(parity), index, pass, parity_name(other), other_index, other_next[135:128]));
    end

    last_expected = 1'b1;
    following = (index + 1 < prop_count[lane][parity]) ? prop_entry(lane, parity, index + 2) : '0;
    if (index + 1 < prop_count[lane][parity] && following[135:128] == pass) begin
      last_expected = 1'b0;
    end
    if (other_index < prop_count[lane][other] && other_next[135:128] == pass) begin
      last_expected = 1'b0;
    end
    if (prop_last != last_expected) begin
      fail($sformatf("lane %0d %s stream: beat %0d of pass %0d has prop_last %0d, expected %0d (%0d of %0d even and %0d of %0d odd beats taken)",
                     lane, parity_name(parity), index, pass, prop_last, last_expected,
                     prop_received[lane][0], prop_count[lane][0], prop_received[lane][1], prop_count[lane][1]));
    end

    // The lane is quiet a few cycles after its pass has left.
    if (last_expected) begin
      lane_passes_open[lane]--;
      if (banks_swept) begin
        lane_quiet_from[lane] = aqp_bench_pkg::cycle + 8;
      end
    end
  endfunction

  function automatic void check_qp_beat();
    bit [64:0] seen;
    bit [64:0] expected;
    seen = {qp_last, qp_data};
    if (qp_received >= qp_count) begin
      fail($sformatf("QP beat %0d is one too many: %h", qp_received, seen));
    end else begin
      expected = qp_expected[qp_received + 1];
      if (seen != expected) begin
        fail($sformatf("QP beat %0d: expected last %0d data %h, seen last %0d data %h",
                       qp_received, expected[64], expected[63:0], seen[64], seen[63:0]));
      end
    end
    qp_received++;
  endfunction

  // Port transfers, sampled at the rising edge
  always @(posedge clk) begin : port_monitor
    longint current_edge;
    bit stat_transfer;
    bit prop_transfer;
    bit qp_transfer;
    current_edge = aqp_bench_pkg::cycle;
    port_edges++;

    stat_transfer = stat_valid && stat_ready;
    prop_transfer = prop_valid && prop_ready;
    qp_transfer = qp_valid && qp_ready;

    // The handshake registers are clear from the third edge that samples
    // rst_n low to the third that samples it high, so no transfer may
    // complete at an edge whose third predecessor sampled rst_n low.
    if (port_edges > 3) begin
      if (!reset_history[2] && (stat_transfer || prop_transfer || qp_transfer)) begin
        fail($sformatf("transfer in reset (rst_n sampled %b at the last three edges): stat %0d prop %0d qp %0d",
                       reset_history, stat_transfer, prop_transfer, qp_transfer));
      end
      if (stat_transfer) begin
        take_beat(stat_data, current_edge);
      end
      if (prop_transfer) begin
        check_prop_beat();
      end
      if (qp_transfer) begin
        check_qp_beat();
      end
      if (window_stalled && stat_transfer) begin
        window_still = 0;
      end else if (window_stalled && stat_valid) begin
        window_still++;
      end
    end
    reset_history = {reset_history[1:0], rst_n};

    // Watchdog
    if (current_edge > watchdog_cycles) begin
      $display("ERROR at cycle %0d: watchdog, %0d beats accepted, prop beats %0d/%0d %0d/%0d and %0d/%0d %0d/%0d, QP beats %0d/%0d",
               current_edge, beats_accepted, prop_received[0][0], prop_count[0][0], prop_received[0][1], prop_count[0][1],
               prop_received[1][0], prop_count[1][0], prop_received[1][1], prop_count[1][1], qp_received, qp_count);
      $display("BENCH FAIL: watchdog after %0d core cycles", current_edge);
      $finish;
    end
    if (error_count > 200) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  end

  // Ring monitor with the bench's own model of the node. Every byte and
  // strobe leaves one ring_clk cycle after it entered, except the two data
  // bytes of a read that the node answers. The strobe register is clear at
  // an edge whose second predecessor sampled ring_rst_n low, and the node's
  // logic is in reset at an edge whose third predecessor did. In reset the
  // node arms on a low strobe, and out of reset on the first low strobe.
  longint ring_edges = 0;
  bit [2:0] ring_reset_history = '0;
  bit node_armed = 1'b0;
  int node_run = 0;
  bit [7:0] node_bytes [3];
  bit node_reading = 1'b0;
  int node_address = 0;
  bit node_value_known = 1'b0;
  int unsigned node_value = 0;
  bit expect_strobe = 1'b0;
  bit expect_cleared = 1'b1;
  bit [7:0] expect_data = '0;
  int expect_reply = 0;
  bit [7:0] reply_high = '0;
  int unsigned replies [16];
  bit reply_seen [16];

  // Output registered at the previous edge
  function automatic void check_ring_output();
    bit [7:0] expected;
    if (ring_out_strobe != expect_strobe) begin
      if (expect_cleared) begin
        fail($sformatf("ring_out_strobe high in ring reset (ring_rst_n sampled %b at the edges before)", ring_reset_history));
      end else if (expect_reply != 0) begin
        fail($sformatf("ring read of register %0d: byte %0d left without strobe", node_address, expect_reply));
      end else begin
        fail($sformatf("ring strobe out %0d one cycle after strobe in %0d (byte %h)", ring_out_strobe, expect_strobe, expect_data));
      end
      return;
    end
    if (!expect_strobe) begin
      return;
    end

    if (expect_reply == 0) begin
      if (ring_out_data != expect_data) begin
        fail($sformatf("ring byte out %h one cycle after byte in %h", ring_out_data, expect_data));
      end
      return;
    end

    // Read reply
    if (expect_reply == 1) begin
      reply_high = ring_out_data;
    end else begin
      replies[node_address] = {16'h0, reply_high, ring_out_data};
      reply_seen[node_address] = 1'b1;
    end
    if (node_value_known) begin
      expected = (expect_reply == 1) ? node_value[15:8] : node_value[7:0];
      if (ring_out_data != expected) begin
        fail($sformatf("ring read of register %0d: byte %0d is %h, expected %h (register %h)",
                       node_address, expect_reply, ring_out_data, expected, node_value));
      end
    end
  endfunction

  // One edge of the node, and what it sends out after that edge
  function automatic void ring_node_edge(bit strobe, bit [7:0] data, bit register_clear, bit logic_reset);
    expect_strobe = strobe && !register_clear;
    expect_cleared = register_clear;
    expect_data = data;
    expect_reply = 0;

    if (logic_reset) begin
      reset_ring_registers();
      node_run = 0;
      node_armed = !strobe;
      node_reading = 1'b0;
      return;
    end

    if (strobe) begin
      if (node_run == 0) begin
        node_address = int'(data[3:0]);
        node_reading = node_armed && !data[7] && data[6:4] == 3'd0;
        node_value_known = register_known(node_address, node_value);
      end else if (node_reading && node_run <= 2) begin
        expect_reply = node_run;
      end
      if (node_run < 3) begin
        node_bytes[node_run] = data;
      end
      if (node_run < 4) begin
        node_run++;
      end
      return;
    end

    if (node_armed && node_run == 3) begin
      apply_ring_write({node_bytes[0], node_bytes[1], node_bytes[2]});
    end
    node_run = 0;
    node_armed = 1'b1;
    node_reading = 1'b0;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    ring_edges++;
    if (ring_edges > 3) begin
      check_ring_output();
    end
    ring_node_edge(ring_in_strobe, ring_in_data, !ring_reset_history[1], !ring_reset_history[2]);
    ring_reset_history = {ring_reset_history[1:0], ring_rst_n};
  end

  // Ring driver, one event at a time in stimulus order
  ring_event_t ring_queue[$];
  bit ring_busy = 1'b0;

  function automatic void push_ring(int kind, bit [23:0] command);
    ring_event_t entry;
    entry.kind = kind;
    entry.command = command;
    ring_queue.push_back(entry);
  endfunction

  // Drives up to four bytes (first in bits 31:24) on consecutive ring
  // cycles and then one cycle without strobe. Starts and ends at a falling edge.
  task automatic ring_send(input int count, input bit [31:0] bytes);
    for (int index = 0; index < count; index++) begin
      ring_in_strobe = 1'b1;
      ring_in_data = bytes[31 - 8 * index -: 8];
      @(negedge ring_clk);
    end
    ring_in_strobe = 1'b0;
    ring_in_data = 8'(random_next());
    @(negedge ring_clk);
  endtask

  // The data bytes of a read are random, so that a read left unanswered
  // shows as a wrong value.
  task automatic ring_read(input int address);
    ring_send(3, {4'h0, 4'(address), 16'(random_next()), 8'h00});
  endtask

  // The ring monitor applies a write to its register model as the node does.
  task automatic ring_write(input bit [23:0] command);
    ring_send(3, {command, 8'h00});
    @(negedge ring_clk);
    core_lane_enable = ring_registers[9];
    ring_read(int'(command[19:16]));
  endtask

  task automatic ring_reset_plain();
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
  endtask

  // Strobed bytes on consecutive ring cycles, ending with the strobe high
  task automatic ring_bytes(input int count, input bit [31:0] bytes);
    for (int index = 0; index < count; index++) begin
      ring_in_strobe = 1'b1;
      ring_in_data = bytes[31 - 8 * index -: 8];
      @(negedge ring_clk);
    end
  endtask

  function automatic void check_reply(int address, int unsigned value, string when);
    if (!reply_seen[address]) begin
      fail($sformatf("no reply to the read of register %0d %s", address, when));
    end else if (replies[address] != value) begin
      fail($sformatf("register %0d reads %h %s, expected %h", address, replies[address], when, value));
    end
  endfunction

  // Two ring resets in mid-traffic. Edge n counts from the first edge that
  // samples ring_rst_n high. The first reset cuts a write, the bytes at
  // edges 1 and 2 are lost, and the strobe is low at edge 3, so a read whose
  // byte 0 comes at edge 4 must be answered. In the second the run goes on
  // through the release: the byte at edge 3 is the byte 0 of a read that is
  // forwarded but not acted on, and the write that follows at edges 4 to 6
  // must not land, because the node has not seen the strobe low.
  task automatic ring_reset_with_checks();
    ring_bytes(2, {8'h80, 8'h00, 16'h0});
    ring_rst_n = 1'b0;
    ring_bytes(4, random_next());
    ring_rst_n = 1'b1;
    ring_bytes(2, random_next());
    ring_in_strobe = 1'b0;
    @(negedge ring_clk);
    reply_seen[0] = 1'b0;
    ring_read(0);
    check_reply(0, register_reset(0), "at edge 4 after a ring reset");

    // The reply to a read cut by the reset still leaves, because the node
    // works until edge 3 after ring_rst_n is first sampled low.
    reply_seen[0] = 1'b0;
    ring_bytes(1, {8'h00, 24'h0});
    ring_rst_n = 1'b0;
    ring_bytes(4, random_next());
    check_reply(0, register_reset(0), "in the cycles before the ring reset acts");
    ring_rst_n = 1'b1;
    ring_bytes(2, random_next());
    ring_bytes(4, {8'h03, 8'h83, 8'h0a, 8'hbc});
    ring_in_strobe = 1'b0;
    repeat (2) @(negedge ring_clk);
    reply_seen[3] = 1'b0;
    ring_read(3);
    check_reply(3, register_reset(3), "after a write that followed a ring reset without a low strobe");
    ring_read(0);
    repeat (4) @(negedge ring_clk);
  endtask

  initial begin : ring_server
    ring_event_t next;
    forever begin
      @(negedge ring_clk);
      if (ring_queue.size() != 0) begin
        ring_busy = 1'b1;
        next = ring_queue.pop_front();
        case (next.kind)
          RING_WRITE: ring_write(next.command);
          RING_RESET: begin
            if (test_name == "ring_reset") begin
              ring_reset_with_checks();
            end else begin
              ring_reset_plain();
            end
          end
          default: ring_read(int'(next.command[19:16]));
        endcase
        ring_busy = 1'b0;
      end
    end
  end

  task automatic wait_ring_idle();
    while (ring_queue.size() != 0 || ring_busy) begin
      @(negedge clk);
    end
  endtask

  // Ring protocol cases, run before the first beat of ring_config
  task automatic ring_protocol_checks();
    @(negedge ring_clk);

    // Runs of two and four bytes are not applied
    ring_send(2, {8'h84, 8'h05, 16'h0});
    ring_send(4, {8'h80, 8'h00, 8'h11, 8'h22});
    ring_read(4);
    ring_read(0);

    // A four-byte read answers in bytes 1 and 2 and passes byte 3 on
    ring_send(4, {8'h00, 8'h00, 8'h00, 8'h5a});

    // Read-only and unused addresses
    $display("ring protocol cases sent");
    for (int address = 10; address < 16; address++) begin
      reply_seen[address] = 1'b0;
      ring_write({4'h8, 4'(address), 16'h5a5a});
    end
    for (int address = 12; address < 14; address++) begin
      if (!reply_seen[address] || replies[address] != 0) begin
        fail($sformatf("register %0d reads %h before any record, expected 0", address, replies[address]));
      end
    end
  endtask

  // Bank contents after each sweep. The bench cannot look into the design,
  // so it rebuilds every macro's memory from the model's write log, and a
  // word that was never written holds its random power-up value.
  bit [127:0] bank_contents [8][256];
  bit bank_known [8][256];
  longint bank_written_at [8][256];
  int contents_position = 0;
  bit sweep_check_due = 1'b0;
  bit banks_swept = 1'b0;
  longint sweep_release = 0;
  int beats_at_release = 0;

  function automatic void update_bank_contents();
    aqp_bench_pkg::bank_write_t entry;
    while (contents_position < aqp_bench_pkg::writes.size()) begin
      entry = aqp_bench_pkg::writes[contents_position];
      if (entry.bank >= 0 && entry.bank < 8) begin
        bank_contents[entry.bank][entry.address] = entry.data;
        bank_known[entry.bank][entry.address] = 1'b1;
        bank_written_at[entry.bank][entry.address] = entry.cycle;
      end
      contents_position++;
    end
  endfunction

  function automatic void clear_bank_contents();
    for (int macro = 0; macro < 8; macro++) begin
      for (int word = 0; word < 256; word++) begin
        bank_contents[macro][word] = '0;
        bank_known[macro][word] = 1'b0;
        bank_written_at[macro][word] = 0;
      end
    end
  endfunction

  function automatic void lanes_in_reset();
    banks_swept = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_pass[lane] = 1'b0;
      lane_passes_open[lane] = 0;
      lane_quiet_from[lane] = NEVER;
      word_open[lane] = -1;
    end
  endfunction

  function automatic void check_swept_banks();
    int unknown;
    int nonzero;
    int swept;
    if (aqp_bench_pkg::banks != 2 * BANKS) begin
      fail($sformatf("%0d fakeram_256x128 macros found, expected %0d", aqp_bench_pkg::banks, 2 * BANKS));
      return;
    end
    update_bank_contents();
    unknown = 0;
    nonzero = 0;
    swept = 0;
    for (int macro = 0; macro < 2 * BANKS; macro++) begin
      for (int word = 0; word < 256; word++) begin
        if (bank_known[macro][word] && bank_written_at[macro][word] >= sweep_release) begin
          swept++;
        end
        if (!bank_known[macro][word]) begin
          unknown++;
          if (unknown + nonzero <= 4) begin
            fail($sformatf("after the sweep, word %0d of macro %0d has never been written", word, macro));
          end
        end else if (bank_contents[macro][word] != '0) begin
          nonzero++;
          if (unknown + nonzero <= 4) begin
            fail($sformatf("after the sweep, word %0d of macro %0d holds %h (last written at cycle %0d)",
                           word, macro, bank_contents[macro][word], bank_written_at[macro][word]));
          end
        end
      end
    end
    if (unknown + nonzero > 4) begin
      fail($sformatf("after the sweep, %0d words were never written and %0d are not zero", unknown, nonzero));
    end
    $display("banks after the sweep at cycle %0d: %0d of %0d words zero, %0d written since the reset",
             aqp_bench_pkg::cycle, 2 * BANKS * 256 - unknown - nonzero, 2 * BANKS * 256, swept);
  endfunction

  // Sweep progress at the macro pins. Every write from the logic's first
  // edge out of reset counts, because no record can write before the sweep
  // ends. stat_ready must stay low until all 256 words of all eight macros
  // have been written, whether or not a lane is enabled.
  bit [255:0] sweep_words [8];
  int sweep_macros_done = 0;
  longint sweep_from = NEVER;
  longint sweep_done_at = NEVER;
  int sweep_position = 0;
  bit early_ready_seen = 1'b0;
  longint sweep_windows [$];

  function automatic void watch_sweep();
    sweep_from = aqp_bench_pkg::cycle + 3;
    sweep_done_at = NEVER;
    sweep_macros_done = 0;
    sweep_position = aqp_bench_pkg::writes.size();
    early_ready_seen = 1'b0;
    for (int macro = 0; macro < 8; macro++) begin
      sweep_words[macro] = '0;
    end
  endfunction

  function automatic void follow_sweep();
    aqp_bench_pkg::bank_write_t entry;
    while (sweep_position < aqp_bench_pkg::writes.size()) begin
      entry = aqp_bench_pkg::writes[sweep_position];
      sweep_position++;
      if (sweep_done_at != NEVER || entry.cycle < sweep_from || entry.bank < 0 || entry.bank >= 8
          || sweep_words[entry.bank][entry.address]) begin
        continue;
      end
      sweep_words[entry.bank][entry.address] = 1'b1;
      if (&sweep_words[entry.bank]) begin
        sweep_macros_done++;
        if (sweep_macros_done == 2 * BANKS) begin
          sweep_done_at = entry.cycle;
          sweep_windows.push_back(sweep_from);
          sweep_windows.push_back(sweep_done_at);
        end
      end
    end
    if (rst_n && stat_ready && aqp_bench_pkg::cycle >= sweep_from && sweep_done_at == NEVER && !early_ready_seen) begin
      early_ready_seen = 1'b1;
      fail($sformatf("stat_ready high %0d cycles after the reset, before the banks are swept: %0d of %0d macros have had all 256 words written",
                     aqp_bench_pkg::cycle - sweep_from, sweep_macros_done, 2 * BANKS));
    end
  endfunction

  // Checked in the cycle after the first beat that follows a reset, which
  // the lanes take only once their sweep is done, and whose own writes come
  // 17 cycles later.
  always @(negedge clk) begin : sweep_monitor
    if (!rst_n) begin
      sweep_release = aqp_bench_pkg::cycle;
      beats_at_release = beats_accepted;
      sweep_from = NEVER;
    end else if (sweep_from != NEVER) begin
      follow_sweep();
    end
    if (sweep_check_due && beats_accepted > beats_at_release) begin
      sweep_check_due = 1'b0;
      check_swept_banks();
      banks_swept = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_passes_open[lane] == 0) begin
          lane_quiet_from[lane] = aqp_bench_pkg::cycle + 8;
        end
      end
    end
  end

`ifdef AQP_CLOCK_PROBES
  // Gated bank-stage clocks, which must not run while their lane is quiet:
  // no pass open, no record within its latency, and the sweep done. These
  // probes look into the design, so only an RTL build with this define has
  // them, because the sign-off bench also runs on flat netlists.
  bit lane_quiet [LANES];
  longint quiet_cycles [LANES];
  int quiet_edges [LANES][4];
  longint first_quiet_edge [LANES][4];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_quiet[lane] = 1'b0;
      quiet_cycles[lane] = 0;
      for (int probe = 0; probe < 4; probe++) begin
        quiet_edges[lane][probe] = 0;
        first_quiet_edge[lane][probe] = 0;
      end
    end
  end

  always @(negedge clk) begin : quiet_monitor
    for (int lane = 0; lane < LANES; lane++) begin
      lane_quiet[lane] = banks_swept && lane_passes_open[lane] == 0 && aqp_bench_pkg::cycle >= lane_quiet_from[lane];
      if (lane_quiet[lane]) begin
        quiet_cycles[lane]++;
      end
    end
  end

  function automatic string probe_name(int probe);
    case (probe)
      0: return "clock_bank_even";
      1: return "clock_bank_odd";
      2: return "u_gate_bank_even.gated_clk";
      default: return "u_gate_bank_odd.gated_clk";
    endcase
  endfunction

  function automatic void note_bank_edge(int lane, int probe);
    if (!lane_quiet[lane]) begin
      return;
    end
    if (quiet_edges[lane][probe] == 0) begin
      first_quiet_edge[lane][probe] = aqp_bench_pkg::cycle;
      fail($sformatf("lane %0d: %s rose with nothing in flight in the lane", lane, probe_name(probe)));
    end
    quiet_edges[lane][probe]++;
  endfunction

  always @(posedge dut.u_lane0.clock_bank_even) note_bank_edge(0, 0);
  always @(posedge dut.u_lane0.clock_bank_odd) note_bank_edge(0, 1);
  always @(posedge dut.u_lane0.u_gate_bank_even.gated_clk) note_bank_edge(0, 2);
  always @(posedge dut.u_lane0.u_gate_bank_odd.gated_clk) note_bank_edge(0, 3);
  always @(posedge dut.lane1.u_lane1.clock_bank_even) note_bank_edge(1, 0);
  always @(posedge dut.lane1.u_lane1.clock_bank_odd) note_bank_edge(1, 1);
  always @(posedge dut.lane1.u_lane1.u_gate_bank_even.gated_clk) note_bank_edge(1, 2);
  always @(posedge dut.lane1.u_lane1.u_gate_bank_odd.gated_clk) note_bank_edge(1, 3);

  function automatic void check_quiet_clocks();
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d quiet for %0d cycles, gated bank clock edges in them: %0d %0d %0d %0d",
               lane, quiet_cycles[lane], quiet_edges[lane][0], quiet_edges[lane][1], quiet_edges[lane][2],
               quiet_edges[lane][3]);
      if (quiet_cycles[lane] < 200) begin
        fail($sformatf("lane %0d was quiet for only %0d cycles, too few to judge its clock gates", lane, quiet_cycles[lane]));
      end
      for (int probe = 0; probe < 4; probe++) begin
        if (quiet_edges[lane][probe] != 0) begin
          fail($sformatf("lane %0d: %s rose %0d times in quiet cycles, first at cycle %0d",
                         lane, probe_name(probe), quiet_edges[lane][probe], first_quiet_edge[lane][probe]));
        end
      end
    end
  endfunction
`endif

`ifdef AQP_STATUS_PROBES
  // Status snapshot seen by the ring. At every ring_clk edge that changes the
  // ring's copy, status_dropped must have stood still since the edge before.
  // A load of the value already held changes nothing and is not seen. These
  // probes look into u_config and u_ring, so only an RTL build has them.
  localparam int SNAPSHOT_LOADS_MIN = 200;
  localparam real RESET_NEIGHBOURHOOD_NS = 20.0;

  typedef struct {
    realtime at;
    bit [15:0] old_value;
    bit [15:0] new_value;
  } snapshot_change_t;

  snapshot_change_t snapshot_changes [$];
  bit [15:0] snapshot_value = '0;
  realtime ring_edge_at = 0.0;
  realtime ring_edge_before = 0.0;
  realtime core_reset_end = -1.0e6;
  bit [15:0] ring_copy = '0;
  bit ring_copy_in_reset = 1'b1;
  int snapshot_loads = 0;
  int snapshot_loads_near_reset = 0;
  int snapshot_errors = 0;

  always @(dut.u_config.status_dropped) begin : snapshot_monitor
    snapshot_change_t change;
    change.at = $realtime;
    change.old_value = snapshot_value;
    change.new_value = dut.u_config.status_dropped;
    snapshot_value = dut.u_config.status_dropped;
    snapshot_changes.push_back(change);
  end

  always @(negedge dut.u_config.reset) begin
    core_reset_end = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_before = ring_edge_at;
    ring_edge_at = $realtime;
  end

  // The copy and ring_reset change only at rising edges of ring_clk, so two
  // falling edges give their values before and after the rising edge between.
  always @(negedge ring_clk) begin : snapshot_check
    bit [15:0] copy;
    copy = dut.u_ring.dropped_records;
    if (!ring_copy_in_reset && copy != ring_copy) begin
      snapshot_loads++;
      if (ring_edge_at - core_reset_end <= RESET_NEIGHBOURHOOD_NS) begin
        snapshot_loads_near_reset++;
      end
      foreach (snapshot_changes[index]) begin
        if (snapshot_changes[index].at > ring_edge_before && snapshot_changes[index].at <= ring_edge_at) begin
          snapshot_errors++;
          fail($sformatf("ring loaded status snapshot %0d at %0.3f ns, but status_dropped went from %0d to %0d at %0.3f ns, after the ring_clk edge at %0.3f ns",
                         copy, ring_edge_at, snapshot_changes[index].old_value, snapshot_changes[index].new_value,
                         snapshot_changes[index].at, ring_edge_before));
          break;
        end
      end
    end
    while (snapshot_changes.size() != 0 && snapshot_changes[0].at <= ring_edge_at) begin
      void'(snapshot_changes.pop_front());
    end
    ring_copy = copy;
    ring_copy_in_reset = dut.u_ring.ring_reset;
  end

  function automatic void check_snapshot_loads();
    $display("status snapshot loads checked: %0d, %0d of them within %0.0f ns after a clk reset, %0d loaded a changing snapshot",
             snapshot_loads, snapshot_loads_near_reset, RESET_NEIGHBOURHOOD_NS, snapshot_errors);
    if (snapshot_loads < SNAPSHOT_LOADS_MIN) begin
      fail($sformatf("only %0d status snapshot loads seen, fewer than the %0d needed to judge the crossing",
                     snapshot_loads, SNAPSHOT_LOADS_MIN));
    end
  endfunction
`endif

  // Prop port stalled for a window case. The port stops once neither lane
  // has a pass in flight and opens again when the stream has stood still for
  // WINDOW_HOLD cycles. The lane then holds with its oldest undrained words
  // fixed, and the bank analysis judges where it stopped.
  typedef struct {
    int lane;
    int width;
    longint from;
    longint held;
    int records;
  } window_hold_t;

  window_hold_t window_holds[$];
  bit window_stalled = 1'b0;
  int window_lane = 0;
  int window_width = 0;
  int window_still = 0;
  longint window_from = 0;

  task automatic stall_prop_port(input bit [179:0] entry);
    while (lane_passes_open[0] != 0 || lane_passes_open[1] != 0 || prop_valid) begin
      @(negedge clk);
    end
    window_lane = int'(entry[0]);
    window_width = int'(ring_registers[7]);
    window_still = 0;
    window_from = aqp_bench_pkg::cycle;
    prop_ready = 1'b0;
    window_stalled = 1'b1;
  endtask

  always @(negedge clk) begin : window_monitor
    window_hold_t hold;
    if (window_stalled && window_still >= WINDOW_HOLD) begin
      window_stalled = 1'b0;
      prop_ready = 1'b1;
      hold.lane = window_lane;
      hold.width = window_width;
      hold.from = window_from;
      hold.held = aqp_bench_pkg::cycle;
      hold.records = lane_records[window_lane].size();
      window_holds.push_back(hold);
    end else if (window_stalled && aqp_bench_pkg::cycle - window_from > 100000) begin
      window_stalled = 1'b0;
      prop_ready = 1'b1;
      fail($sformatf("lane %0d never held the stream in %0d cycles with the prop port stalled", window_lane,
                     aqp_bench_pkg::cycle - window_from));
    end
  end

  // Stimulus driver, at falling edges of clk
  bit driver_busy = 1'b0;
  bit driver_abort = 1'b0;

  task automatic offer_beat(input logic [175:0] data);
    beat_taken = 1'b0;
    stat_data = data;
    stat_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (!beat_taken && !driver_abort);
    if (beat_taken) begin
      stat_valid = 1'b0;
      stat_data = random_beat();
    end
  endtask

  task automatic run_stimulus(input bit settle_first);
    bit leading;
    bit [179:0] entry;
    leading = settle_first;
    driver_busy = 1'b1;
    for (int index = 1; index <= stimulus_count; index++) begin
      if (driver_abort) begin
        break;
      end
      entry = stimulus[index];
      case (entry[179:176])
        4'd0: begin
          if (leading) begin
            leading = 1'b0;
            wait_ring_idle();
            if (test_name == "ring_config") begin
              ring_protocol_checks();
            end
            repeat (64) @(negedge clk);
          end else if (backpressure && random_next() % 4 == 0) begin
            repeat (1 + random_next() % 6) @(negedge clk);
          end
          offer_beat(entry[175:0]);
        end
        4'd1: push_ring(RING_WRITE, entry[23:0]);
        4'd2: push_ring(RING_RESET, '0);
        4'd3: repeat (int'(entry[15:0])) @(negedge clk);
        4'd4: stall_prop_port(entry);
        default: fail($sformatf("stimulus entry %0d of %s has kind %0d", index, case_name, entry[179:176]));
      endcase
    end
    driver_busy = 1'b0;
  endtask

  // Output back-pressure in the backpressure runs
  function automatic bit next_ready(inout int stall);
    if (stall > 0) begin
      stall--;
      return 1'b0;
    end
    if (random_next() % 400 == 0) begin
      stall = 20 + int'(random_next() % 600);
      return 1'b0;
    end
    return (random_next() % 10) >= 4;
  endfunction

  initial begin : output_readiness
    int prop_stall;
    int qp_stall;
    prop_stall = 0;
    qp_stall = 0;
    forever begin
      @(negedge clk);
      if (backpressure) begin
        prop_ready = next_ready(prop_stall);
        qp_ready = next_ready(qp_stall);
      end
    end
  end

  // Bank write analysis
  function automatic bit [3:0] part_mask(bit [35:0] parts);
    bit [3:0] mask;
    for (int bank = 0; bank < BANKS; bank++) begin
      mask[bank] = parts[9 * bank + 8];
    end
    return mask;
  endfunction

  function automatic int part_word(bit [35:0] parts, int bank);
    return int'(parts[9 * bank +: 8]);
  endfunction

  function automatic bit parts_fit(bit [35:0] parts, bit [3:0] mask, int address [BANKS]);
    if (part_mask(parts) != mask) begin
      return 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (mask[bank] && part_word(parts, bank) != address[bank]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Walks the write log for one lane, whose banks 0 to 3 are the macros
  // numbered in map (four bits each), and pairs every record with parts
  // with the one edge that writes all of them. Writes that belong to no
  // record must be zero (drain write-back or sweep). A zero write that has
  // the shape of a drain (both banks of a row parity at one word, for one or
  // both parities) can be either, so it is taken as the record's when its
  // latency equals the last one seen, and otherwise only once a later write
  // shows that the record is not still to come.
  function automatic int match_lane(int lane, bit [15:0] map, int cap, bit final_pass);
    int errors;
    int head;
    int total;
    int position;
    int limit;
    longint candidate;
    longint expected_latency;
    longint clock_edge;
    bit [3:0] mask;
    int address [BANKS];
    bit zero;
    bit drain_shape;
    bit handled;
    int ahead;
    errors = 0;
    head = 0;
    total = lane_records[lane].size();
    position = 0;
    limit = aqp_bench_pkg::writes.size();
    candidate = -1;
    expected_latency = longint'(LATENCY);

    while (position < limit && errors < cap) begin
      clock_edge = aqp_bench_pkg::writes[position].cycle;
      mask = '0;
      zero = 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        address[bank] = -1;
      end
      while (position < limit && aqp_bench_pkg::writes[position].cycle == clock_edge) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          if (aqp_bench_pkg::writes[position].bank == int'(map[4 * bank +: 4])) begin
            mask[bank] = 1'b1;
            address[bank] = aqp_bench_pkg::writes[position].address;
            if (aqp_bench_pkg::writes[position].data != '0) begin
              zero = 1'b0;
            end
          end
        end
        position++;
      end
      if (mask == '0 || clock_edge < writes_checked_from) begin
        continue;
      end
      drain_shape = zero && (mask == 4'b0011 || mask == 4'b1100 || mask == 4'b1111)
                    && (!mask[0] || address[0] == address[1]) && (!mask[2] || address[2] == address[3]);

      handled = 1'b0;
      while (!handled) begin
        // Records lost in a core reset, and records with nothing to write
        while (head < total && (part_mask(lane_records[lane][head].parts) == '0
                                || (candidate < 0 && clock_edge > lane_records[lane][head].lost_after))) begin
          head++;
        end

        if (head < total && lane_records[lane][head].accepted < clock_edge && parts_fit(lane_records[lane][head].parts, mask, address)) begin
          if (!drain_shape || clock_edge - lane_records[lane][head].accepted == expected_latency) begin
            expected_latency = clock_edge - lane_records[lane][head].accepted;
            if (final_pass) begin
              lane_records[lane][head].written = clock_edge;
            end
            head++;
            candidate = -1;
          end else if (candidate < 0) begin
            candidate = clock_edge;
          end
          handled = 1'b1;
        end else if (zero) begin
          handled = 1'b1;
        end else if (candidate >= 0) begin
          expected_latency = candidate - lane_records[lane][head].accepted;
          if (final_pass) begin
            lane_records[lane][head].written = candidate;
          end
          head++;
          candidate = -1;
        end else begin
          errors++;
          if (final_pass) begin
            if (head < total) begin
              fail($sformatf("lane %0d: write at cycle %0d to banks %b, words %0d %0d %0d %0d, nonzero, while record %0d (accepted at cycle %0d) waits for banks %b, words %0d %0d %0d %0d",
                             lane, clock_edge, mask, address[0], address[1], address[2], address[3], head,
                             lane_records[lane][head].accepted, part_mask(lane_records[lane][head].parts),
                             part_word(lane_records[lane][head].parts, 0), part_word(lane_records[lane][head].parts, 1),
                             part_word(lane_records[lane][head].parts, 2), part_word(lane_records[lane][head].parts, 3)));
            end else begin
              fail($sformatf("lane %0d: nonzero write at cycle %0d to banks %b, words %0d %0d %0d %0d, after the last record",
                             lane, clock_edge, mask, address[0], address[1], address[2], address[3]));
            end
          end

          // Resynchronise on a later record that this write fits
          ahead = -1;
          for (int next = head + 1; next < total && next < head + 4; next++) begin
            if (ahead < 0 && lane_records[lane][next].accepted < clock_edge && parts_fit(lane_records[lane][next].parts, mask, address)) begin
              ahead = next;
            end
          end
          if (ahead > 0) begin
            head = ahead;
          end else begin
            handled = 1'b1;
          end
        end
      end
    end

    if (candidate >= 0 && head < total) begin
      if (final_pass) begin
        lane_records[lane][head].written = candidate;
      end
      head++;
    end

    // Records never written at one edge
    for (int index = 0; index < total; index++) begin
      if (part_mask(lane_records[lane][index].parts) != '0 && lane_records[lane][index].lost_after == NEVER
          && (final_pass ? lane_records[lane][index].written < 0 : index >= head)) begin
        errors++;
        if (final_pass) begin
          fail($sformatf("lane %0d: record %0d accepted at cycle %0d never had its parts (banks %b, words %0d %0d %0d %0d) written at one edge",
                         lane, index, lane_records[lane][index].accepted, part_mask(lane_records[lane][index].parts),
                         part_word(lane_records[lane][index].parts, 0), part_word(lane_records[lane][index].parts, 1),
                         part_word(lane_records[lane][index].parts, 2), part_word(lane_records[lane][index].parts, 3)));
        end
      end
    end
    return errors;
  endfunction

  // Lane 0 takes the macros in members and lane 1 the others.
  function automatic bit lanes_allow(int lane_of [8], bit [7:0] members);
    for (int index = 0; index < 8; index++) begin
      if (lane_of[index] >= 0 && lane_of[index] != (members[index] ? 0 : 1)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The order-th of the 24 orders of the first four macros in members,
  // bank 0 in bits 3:0
  function automatic bit [15:0] ordered_map(bit [7:0] members, int order);
    int chosen [BANKS];
    int count;
    int pick;
    bit [15:0] map;
    count = 0;
    for (int index = 0; index < 8; index++) begin
      if (members[index] && count < BANKS) begin
        chosen[count] = index;
        count++;
      end
    end
    map = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      pick = order % (BANKS - bank);
      order = order / (BANKS - bank);
      map[4 * bank +: 4] = 4'(chosen[pick]);
      for (int rest = pick; rest < BANKS - 1 - bank; rest++) begin
        chosen[rest] = chosen[rest + 1];
      end
    end
    return map;
  endfunction

  // Which macro is which lane's bank: a first guess from the words that
  // nonzero writes hit, checked by matching, and a search if it fails.
  function automatic void identify_banks(output bit [15:0] best_map [LANES]);
    int score [8][LANES][BANKS];
    int counted [8];
    int low [LANES];
    int lane_score [8][LANES];
    int lane_of [8];
    bit [7:0] taken;
    bit [15:0] guess [LANES];
    bit filled [LANES][BANKS];
    int guess_errors;
    int best_total;
    int instance_number;
    int word;
    int lane_best [LANES];
    bit [15:0] lane_map [LANES];
    int macros;
    int lanes;

    macros = aqp_bench_pkg::banks;
    lanes = LANES;
    if (macros > 8) begin
      macros = 8;
    end

    for (int index = 0; index < macros; index++) begin
      counted[index] = 0;
      lane_of[index] = -1;
      for (int lane = 0; lane < lanes; lane++) begin
        lane_score[index][lane] = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          score[index][lane][bank] = 0;
        end
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      low[lane] = 0;
    end

    // Scores over the first nonzero writes of each macro
    foreach (aqp_bench_pkg::writes[index]) begin
      instance_number = aqp_bench_pkg::writes[index].bank;
      if (aqp_bench_pkg::writes[index].data == '0 || aqp_bench_pkg::writes[index].cycle < writes_checked_from
          || instance_number < 0 || instance_number > 7 || counted[instance_number] >= 400) begin
        continue;
      end
      counted[instance_number]++;
      for (int lane = 0; lane < lanes; lane++) begin
        bit lane_hit;
        lane_hit = 1'b0;
        while (low[lane] < lane_records[lane].size()
               && lane_records[lane][low[lane]].accepted < aqp_bench_pkg::writes[index].cycle - 64) begin
          low[lane]++;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          bit hit;
          hit = 1'b0;
          for (int next = low[lane]; next < lane_records[lane].size()
               && lane_records[lane][next].accepted < aqp_bench_pkg::writes[index].cycle; next++) begin
            word = part_word(lane_records[lane][next].parts, bank);
            if (lane_records[lane][next].parts[9 * bank + 8] && word == aqp_bench_pkg::writes[index].address) begin
              hit = 1'b1;
            end
          end
          if (hit) begin
            score[instance_number][lane][bank]++;
            lane_hit = 1'b1;
          end
        end
        if (lane_hit) begin
          lane_score[instance_number][lane]++;
        end
      end
    end


    // Greedy first guess
    taken = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      guess[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        filled[lane][bank] = 1'b0;
      end
    end
    repeat (macros) begin
      int best;
      int best_instance;
      int best_lane;
      int best_bank;
      best = -1;
      best_instance = 0;
      best_lane = 0;
      best_bank = 0;
      for (int index = 0; index < macros; index++) begin
        for (int lane = 0; lane < lanes; lane++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            if (!taken[index] && !filled[lane][bank] && score[index][lane][bank] > best) begin
              best = score[index][lane][bank];
              best_instance = index;
              best_lane = lane;
              best_bank = bank;
            end
          end
        end
      end
      taken[best_instance] = 1'b1;
      filled[best_lane][best_bank] = 1'b1;
      guess[best_lane][4 * best_bank +: 4] = 4'(best_instance);
    end
    best_map = guess;
    guess_errors = match_lane(0, guess[0], 16, 1'b0) + match_lane(1, guess[1], 16, 1'b0);
    if (guess_errors == 0) begin
      return;
    end

    // Lanes of the macros, where the scores leave no doubt
    for (int index = 0; index < macros; index++) begin
      if (lane_score[index][0] >= 2 * lane_score[index][1] + 4) begin
        lane_of[index] = 0;
      end else if (lane_score[index][1] >= 2 * lane_score[index][0] + 4) begin
        lane_of[index] = 1;
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      int candidates;
      candidates = 0;
      for (int index = 0; index < macros; index++) begin
        if (lane_of[index] < 0 || lane_of[index] == lane) begin
          candidates++;
        end
      end
      if (candidates < BANKS) begin
        for (int index = 0; index < macros; index++) begin
          lane_of[index] = -1;
        end
      end
    end

    // Every split of the macros between the lanes and every order of each
    // lane's four banks, in one flat loop with the order running fastest.
    // Nested loops of constant bounds around match_lane would be unrolled
    // by Verilator into a C++ file of some 900 MB.
    best_total = guess_errors;
    for (int code = 0; code < (1 << macros) * 24; code++) begin
      bit [7:0] members;
      int order;
      members = 8'(code / 24);
      order = code % 24;
      if (order == 0) begin
        for (int lane = 0; lane < lanes; lane++) begin
          lane_best[lane] = 1 << 20;
        end
      end
      if ($countones(members) == BANKS && lanes_allow(lane_of, members)) begin
        for (int lane = 0; lane < lanes; lane++) begin
          bit [15:0] map;
          int errors;
          map = ordered_map(lane == 0 ? members : ~members, order);
          errors = match_lane(lane, map, 16, 1'b0);
          if (errors < lane_best[lane]) begin
            lane_best[lane] = errors;
            lane_map[lane] = map;
          end
        end
      end
      if (order == 23 && lane_best[0] + lane_best[1] < best_total) begin
        best_total = lane_best[0] + lane_best[1];
        best_map = lane_map;
      end
    end
  endfunction

  // Every macro access against the record or drain that calls for it. A
  // bank turn reads a word at its first edge and writes the same word three
  // edges later. A record's turn reads the words of its parts 14 cycles after
  // its acceptance and nothing else. A slot with no update (no record, or a
  // jump) may drain, which reads both banks of a row parity at that stream's
  // next word, counted from 0 in each pass. Only the sweep writes without a
  // read. Reads and writes that the core reset cuts are not paired.
  int access_errors [LANES];

  function automatic void access_error(int lane, string message);
    access_errors[lane]++;
    if (access_errors[lane] <= 5) begin
      fail($sformatf("lane %0d: %s", lane, message));
    end
  endfunction

  function automatic bit in_pairing_gap(longint clock_edge);
    return clock_edge >= pairing_gap_from && clock_edge <= pairing_gap_to;
  endfunction

  // Window test for the records that follow a lane position (x, y), with
  // the oldest undrained word of each row parity in heads
  function automatic bit window_allows(int width, int heads [2], int x, int y);
    int stride;
    bit wrap;
    int row;
    int column;
    int limit;
    int bound_row;
    int bound_column;
    int word;
    bit full;
    stride = (width + 15) / 16;
    wrap = x + 3 >= width;
    row = wrap ? y + 1 : y;
    column = wrap ? 0 : x;
    for (int parity = 0; parity < 2; parity++) begin
      limit = heads[parity] + 255;
      bound_row = 2 * (limit / stride) - 8 + parity;
      word = limit % stride;
      full = word >= stride - 1;
      bound_column = (16 * word > 19) ? 16 * word - 19 : 0;
      if (!(row < bound_row || (row == bound_row && (full || column < bound_column))
            || (row == bound_row + 1 && (full || (!wrap && column < bound_column))))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A lane that holds the stream with the prop port stalled must have
  // stopped right after the first jump whose target the window refuses,
  // judged with the words it had drained by then.
  typedef struct {
    int lane;
    int parity;
    longint cycle;
  } drain_read_t;

  function automatic void check_window_holds(drain_read_t drain_reads [$]);
    window_hold_t hold;
    int heads [2];
    int last;
    int stalls;
    bit [87:0] data;
    stalls = 0;
    for (int index = 1; index <= stimulus_count; index++) begin
      if (stimulus[index][179:176] == 4'd4) begin
        stalls++;
      end
    end
    if (window_holds.size() != stalls) begin
      fail($sformatf("%0d of the %0d prop port stalls of %s ended in a hold", window_holds.size(), stalls, case_name));
    end
    foreach (window_holds[index]) begin
      hold = window_holds[index];
      heads[0] = 0;
      heads[1] = 0;
      foreach (drain_reads[read]) begin
        if (drain_reads[read].lane == hold.lane && drain_reads[read].cycle >= hold.from && drain_reads[read].cycle <= hold.held) begin
          heads[drain_reads[read].parity]++;
        end
      end
      last = hold.records - 1;
      data = (last >= 0) ? lane_records[hold.lane][last].data : '0;
      $display("lane %0d held the stream at cycle %0d, W = %0d, after record %0d (step %0d to %0d, %0d), %0d even and %0d odd words drained",
               hold.lane, hold.held, hold.width, last, data[85:84], data[8:0], data[22:14], heads[0], heads[1]);
      if (last < 0 || lane_records[hold.lane][last].accepted < hold.from || data[85:84] != 2'd2) begin
        fail($sformatf("lane %0d held the stream with the prop port stalled after a record that is not a jump of the pass", hold.lane));
        continue;
      end
      if (window_allows(hold.width, heads, int'(data[8:0]), int'(data[22:14]))) begin
        fail($sformatf("lane %0d held the stream after a jump to (%0d, %0d), which the window allows with %0d even and %0d odd words drained",
                       hold.lane, data[8:0], data[22:14], heads[0], heads[1]));
      end
      for (int earlier = last - 1; earlier >= 0 && lane_records[hold.lane][earlier].accepted >= hold.from; earlier--) begin
        data = lane_records[hold.lane][earlier].data;
        if (data[85:84] == 2'd2 && !window_allows(hold.width, heads, int'(data[8:0]), int'(data[22:14]))) begin
          fail($sformatf("lane %0d went on after a jump to (%0d, %0d), which the window refuses with %0d even and %0d odd words drained",
                         hold.lane, data[8:0], data[22:14], heads[0], heads[1]));
          break;
        end
      end
    end
  endfunction

  function automatic void check_bank_accesses(bit [15:0] maps [LANES]);
    int lane_of [8];
    int bank_of [8];
    int write_word [longint];
    int read_word [longint];
    int record_at [longint];
    int drains [LANES][2];
    int pass_start [LANES][2];
    bit [7:0] drain_pass [LANES][2];
    int position;
    int limit;
    longint clock_edge;
    longint key;
    bit [3:0] mask [LANES];
    int words [LANES][BANKS];
    int address [BANKS];
    lane_record_t record;
    bit [135:0] entry;
    int expected;
    int macro;
    bit swept;
    aqp_bench_pkg::bank_write_t written;
    drain_read_t drain_read;
    drain_read_t drain_reads [$];

    for (int index = 0; index < 8; index++) begin
      lane_of[index] = -1;
      bank_of[index] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      access_errors[lane] = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        lane_of[maps[lane][4 * bank +: 4]] = lane;
        bank_of[maps[lane][4 * bank +: 4]] = bank;
      end
      for (int parity = 0; parity < 2; parity++) begin
        drains[lane][parity] = 0;
        pass_start[lane][parity] = 0;
        drain_pass[lane][parity] = '0;
      end
      foreach (lane_records[lane][index]) begin
        if (lane_records[lane][index].data[85:84] != 2'd2) begin
          record_at[2 * lane_records[lane][index].accepted + lane] = index;
        end
      end
    end
    foreach (aqp_bench_pkg::writes[index]) begin
      write_word[8 * aqp_bench_pkg::writes[index].cycle + aqp_bench_pkg::writes[index].bank] = aqp_bench_pkg::writes[index].address;
    end
    foreach (aqp_bench_pkg::reads[index]) begin
      read_word[8 * aqp_bench_pkg::reads[index].cycle + aqp_bench_pkg::reads[index].bank] = aqp_bench_pkg::reads[index].address;
    end

    // Reads, one edge at a time
    position = 0;
    limit = aqp_bench_pkg::reads.size();
    while (position < limit) begin
      clock_edge = aqp_bench_pkg::reads[position].cycle;
      for (int lane = 0; lane < LANES; lane++) begin
        mask[lane] = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          words[lane][bank] = -1;
        end
      end
      while (position < limit && aqp_bench_pkg::reads[position].cycle == clock_edge) begin
        macro = aqp_bench_pkg::reads[position].bank;
        if (macro >= 0 && macro < 8 && lane_of[macro] >= 0) begin
          mask[lane_of[macro]][bank_of[macro]] = 1'b1;
          words[lane_of[macro]][bank_of[macro]] = aqp_bench_pkg::reads[position].address;
        end
        position++;
      end
      if (clock_edge < writes_checked_from) begin
        continue;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane] == '0) begin
          continue;
        end
        for (int bank = 0; bank < BANKS; bank++) begin
          address[bank] = words[lane][bank];
        end

        // Write back of the turn
        for (int bank = 0; bank < BANKS; bank++) begin
          key = 8 * (clock_edge + 3) + maps[lane][4 * bank +: 4];
          if (mask[lane][bank] && !in_pairing_gap(clock_edge) && (!write_word.exists(key) || write_word[key] != address[bank])) begin
            access_error(lane, $sformatf("bank %0d read word %0d at cycle %0d, and the turn did not write it back three cycles later",
                                         bank, address[bank], clock_edge));
          end
        end

        // Record turn or drain turn
        key = 2 * (clock_edge - 14) + lane;
        if (record_at.exists(key)) begin
          record = lane_records[lane][record_at[key]];
          if (!parts_fit(record.parts, mask[lane], address)) begin
            access_error(lane, $sformatf("reads at cycle %0d of banks %b, words %0d %0d %0d %0d, where record %0d accepted at cycle %0d has parts in banks %b, words %0d %0d %0d %0d",
                                         clock_edge, mask[lane], address[0], address[1], address[2], address[3],
                                         record_at[key], record.accepted, part_mask(record.parts), part_word(record.parts, 0),
                                         part_word(record.parts, 1), part_word(record.parts, 2), part_word(record.parts, 3)));
          end
          continue;
        end
        if ((mask[lane][1:0] != 2'b00 && (mask[lane][1:0] != 2'b11 || address[0] != address[1]))
            || (mask[lane][3:2] != 2'b00 && (mask[lane][3:2] != 2'b11 || address[2] != address[3]))) begin
          access_error(lane, $sformatf("reads at cycle %0d of banks %b, words %0d %0d %0d %0d, with no record accepted 14 cycles before and not the two banks of a row parity at one word",
                                       clock_edge, mask[lane], address[0], address[1], address[2], address[3]));
          continue;
        end
        if (clock_edge < drains_checked_from) begin
          continue;
        end
        for (int parity = 0; parity < 2; parity++) begin
          if (!mask[lane][2 * parity]) begin
            continue;
          end
          if (2 * drains[lane][parity] >= prop_count[lane][parity]) begin
            access_error(lane, $sformatf("%s drain read of word %0d at cycle %0d, after the %0d words of the stream",
                                         parity_name(parity), address[2 * parity], clock_edge, prop_count[lane][parity] / 2));
          end else begin
            entry = prop_entry(lane, parity, 2 * drains[lane][parity] + 1);
            if (drains[lane][parity] == 0 || entry[135:128] != drain_pass[lane][parity]) begin
              pass_start[lane][parity] = drains[lane][parity];
              drain_pass[lane][parity] = entry[135:128];
            end
            expected = (drains[lane][parity] - pass_start[lane][parity]) % 256;
            if (address[2 * parity] != expected) begin
              access_error(lane, $sformatf("%s drain read at cycle %0d of word %0d, where word %0d of pass %0d is next",
                                           parity_name(parity), clock_edge, address[2 * parity],
                                           drains[lane][parity] - pass_start[lane][parity], entry[135:128]));
            end
          end
          drains[lane][parity]++;
          drain_read.lane = lane;
          drain_read.parity = parity;
          drain_read.cycle = clock_edge;
          drain_reads.push_back(drain_read);
        end
      end
    end

    // Writes without a read are the sweep's
    foreach (aqp_bench_pkg::writes[index]) begin
      written = aqp_bench_pkg::writes[index];
      if (written.cycle < writes_checked_from || written.bank < 0 || written.bank >= 8 || lane_of[written.bank] < 0) begin
        continue;
      end
      key = 8 * (written.cycle - 3) + written.bank;
      if (read_word.exists(key) && read_word[key] == written.address) begin
        continue;
      end
      swept = in_pairing_gap(written.cycle);
      for (int window = 0; window + 1 < sweep_windows.size(); window += 2) begin
        if (written.cycle >= sweep_windows[window] && written.cycle <= sweep_windows[window + 1]) begin
          swept = 1'b1;
        end
      end
      if (!swept) begin
        access_error(lane_of[written.bank], $sformatf("bank %0d wrote word %0d at cycle %0d with no read of it three cycles before, outside the sweep",
                                                       bank_of[written.bank], written.address, written.cycle));
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (2 * drains[lane][parity] != prop_count[lane][parity]) begin
          access_error(lane, $sformatf("%0d %s drain reads at the macros, where the stream holds %0d words",
                                       drains[lane][parity], parity_name(parity), prop_count[lane][parity] / 2));
        end
      end
      if (access_errors[lane] > 5) begin
        fail($sformatf("lane %0d: %0d macro accesses in all that no record, drain or sweep calls for", lane, access_errors[lane]));
      end
    end
    $display("macro accesses checked: %0d reads and %0d writes", aqp_bench_pkg::reads.size(), aqp_bench_pkg::writes.size());
    check_window_holds(drain_reads);
  endfunction

  // Latency of every record with parts, from acceptance to its bank write
  function automatic void check_bank_writes();
    bit [15:0] maps [LANES];
    longint latency;
    longint latency_min;
    longint latency_max;
    int measured;
    int off_latency;
    int lanes;
    if (aqp_bench_pkg::banks != 2 * BANKS) begin
      fail($sformatf("%0d fakeram_256x128 macros found, expected %0d", aqp_bench_pkg::banks, 2 * BANKS));
      return;
    end
    identify_banks(maps);
    lanes = LANES;
    for (int lane = 0; lane < lanes; lane++) begin
      $display("lane %0d banks 0 to 3 are macros %0d %0d %0d %0d (in elaboration order)",
               lane, maps[lane][3:0], maps[lane][7:4], maps[lane][11:8], maps[lane][15:12]);
      void'(match_lane(lane, maps[lane], 1 << 30, 1'b1));
    end
    check_bank_accesses(maps);

    latency_min = NEVER;
    latency_max = -1;
    measured = 0;
    off_latency = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (lane_records[lane][index]) begin
        if (lane_records[lane][index].written < 0) begin
          continue;
        end
        latency = lane_records[lane][index].written - lane_records[lane][index].accepted;
        measured++;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != longint'(LATENCY)) begin
          off_latency++;
          if (off_latency <= 5) begin
            fail($sformatf("lane %0d: record %0d accepted at cycle %0d written at cycle %0d, latency %0d, expected %0d",
                           lane, index, lane_records[lane][index].accepted, lane_records[lane][index].written,
                           latency, LATENCY));
          end
        end
      end
    end
    if (off_latency > 5) begin
      fail($sformatf("%0d records in all had a latency other than %0d", off_latency, LATENCY));
    end
    if (measured == 0) begin
      $display("no lane record with parts, so no latency figure");
    end else begin
      $display("latency measured on %0d records", measured);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      $display("FIGURE latency_min_cycles %0d", latency_min);
    end
  endfunction

  // Least lane's accepted records per two cycles, over the window in which
  // both lanes take records
  function automatic void check_lane_rate();
    longint start;
    longint stop;
    int records [LANES];
    real rate [LANES];
    real least;
    real mapper_share;
    int window_beats;
    int mapper_beats;
    if (lane_records[0].size() < 2 || lane_records[1].size() < 2) begin
      fail("lane rate needs records on both lanes");
      return;
    end
    start = lane_records[0][0].accepted;
    if (lane_records[1][0].accepted > start) begin
      start = lane_records[1][0].accepted;
    end
    stop = lane_records[0][lane_records[0].size() - 1].accepted;
    if (lane_records[1][lane_records[1].size() - 1].accepted < stop) begin
      stop = lane_records[1][lane_records[1].size() - 1].accepted;
    end
    if (stop - start < 1000) begin
      fail($sformatf("the lanes overlap for only %0d cycles", stop - start));
      return;
    end
    least = 200.0;
    for (int lane = 0; lane < LANES; lane++) begin
      records[lane] = 0;
      foreach (lane_records[lane][index]) begin
        if (lane_records[lane][index].accepted >= start && lane_records[lane][index].accepted < stop) begin
          records[lane]++;
        end
      end
      rate[lane] = 100.0 * records[lane] / ((stop - start) / 2.0);
      if (rate[lane] < least) begin
        least = rate[lane];
      end
    end
    window_beats = 0;
    mapper_beats = 0;
    foreach (beat_log[index]) begin
      if (beat_log[index].cycle >= start && beat_log[index].cycle < stop) begin
        window_beats++;
        if (beat_log[index].mapper) begin
          mapper_beats++;
        end
      end
    end
    mapper_share = (window_beats > 0) ? 100.0 * mapper_beats / window_beats : 0.0;
    $display("lane rate over cycles %0d to %0d: lane 0 %0d records (%0.2f%%), lane 1 %0d records (%0.2f%%), %0d beats (%0.2f%%), mapper records in %0.2f%% of beats",
             start, stop, records[0], rate[0], records[1], rate[1], window_beats, 100.0 * window_beats / ((stop - start) / 2.0), mapper_share);
    $display("FIGURE lane_rate_pct %0.2f", least);

    for (int lane = 0; lane < LANES; lane++) begin
      if (rate[lane] < 95.0) begin
        fail($sformatf("lane %0d rate %0.2f%% is below 95%%", lane, rate[lane]));
      end
    end
  endfunction

  // Stimulus length in core cycles, for the watchdog
  function automatic longint case_cycles();
    longint cycles;
    cycles = 4000;
    for (int index = 1; index <= stimulus_count; index++) begin
      case (stimulus[index][179:176])
        4'd0: cycles += 2;
        4'd3: cycles += longint'(stimulus[index][15:0]);
        4'd4: cycles += 4000;
        default: cycles += 60;
      endcase
    end
    if (backpressure) begin
      cycles = cycles * 3;
    end
    return cycles;
  endfunction

  function automatic bit outputs_complete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (prop_received[lane][parity] < prop_count[lane][parity]) begin
          return 1'b0;
        end
      end
    end
    return qp_received >= qp_count;
  endfunction

  // Power-up. rst_n is low across exactly two rising edges of clk, the
  // least that the specification allows, so that a register which only a
  // long reset would flush keeps its power-up state. The macro pins are
  // random until the logic takes the reset at edge 4, so bank writes are
  // checked from edge 5. The bytes offered during the ring reset must not
  // leave the node, and the strobe is low from the release on, so the node
  // is armed for the first command.
  task automatic initial_reset();
    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        sweep_check_due = 1'b1;
        writes_checked_from = aqp_bench_pkg::cycle + 3;
        drains_checked_from = writes_checked_from;
        watch_sweep();
      end
    join_none
    repeat (6) begin
      ring_in_strobe = 1'b1;
      ring_in_data = 8'(random_next());
      @(negedge ring_clk);
    end
    ring_in_strobe = 1'b0;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    core_lane_enable = ring_registers[9];
  endtask

  // Core reset in mid-traffic between two cases
  task automatic run_core_reset();
    int beats_total;
    int cut;
    int beats_seen;
    int unsigned enable_before_reset;
    load_case("core_reset_a");
    watchdog_cycles = 4 * case_cycles() + 20000;

    // The reset comes after half of the beats and after every ring event.
    beats_total = 0;
    cut = 0;
    for (int index = 1; index <= stimulus_count; index++) begin
      if (stimulus[index][179:176] == 4'd0) begin
        beats_total++;
      end
    end
    beats_seen = 0;
    for (int index = 1; index <= stimulus_count; index++) begin
      if (stimulus[index][179:176] == 4'd0) begin
        beats_seen++;
      end else if (stimulus[index][179:176] != 4'd3) begin
        cut = beats_seen + 20;
      end
    end
    if (cut < beats_total / 2) begin
      cut = beats_total / 2;
    end
    $display("core reset after %0d of %0d beats of core_reset_a", cut, beats_total);

    initial_reset();
    driver_busy = 1'b1;
    fork
      run_stimulus(1'b1);
    join_none
    while (beats_accepted < cut && driver_busy) begin
      @(negedge clk);
    end

    // The reset finds a prop beat waiting, and the readies return in reset,
    // where no beat may pass.
    prop_ready = 1'b0;
    qp_ready = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 2000 && !prop_valid; wait_cycles++) begin
      @(negedge clk);
    end
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    pairing_gap_from = aqp_bench_pkg::cycle - 4;
    lanes_in_reset();
    fork
      begin
        repeat (6) @(negedge clk);
        prop_ready = 1'b1;
        qp_ready = 1'b1;
      end
    join_none
    $display("rst_n low at cycle %0d after %0d beats, stat_valid %0d, prop_valid %0d", aqp_bench_pkg::cycle, beats_accepted, stat_valid, prop_valid);
    if (!stat_valid || beats_accepted < cut) begin
      fail("the core reset missed the traffic of core_reset_a");
    end

    // The ring keeps running. It disables both lanes during the reset, so the
    // core loads lane_enable = 0 as the reset ends, and enables them again
    // while the banks are still being swept.
    enable_before_reset = ring_registers[9];
    push_ring(RING_READ, 24'h00_0000);
    push_ring(RING_READ, 24'h07_0000);
    push_ring(RING_READ, 24'h09_0000);
    push_ring(RING_WRITE, {4'h8, 4'd9, 16'd0});
    repeat (20) @(negedge clk);
    driver_abort = 1'b1;
    while (driver_busy) begin
      @(negedge clk);
    end
    if (outputs_complete()) begin
      fail("core_reset_a ran to its end before the reset");
    end

    // Records not yet written are lost
    foreach (lane_records[0][index]) begin
      lane_records[0][index].lost_after = aqp_bench_pkg::cycle;
    end
    foreach (lane_records[1][index]) begin
      lane_records[1][index].lost_after = aqp_bench_pkg::cycle;
    end
    load_case("core_reset_b");
    watchdog_cycles = aqp_bench_pkg::cycle + 4 * case_cycles() + 20000;
    for (int lane = 0; lane < LANES; lane++) begin
      prop_received[lane][0] = 0;
      prop_received[lane][1] = 0;
      word_open[lane] = -1;
      lane_accepted[lane] = 0;
    end
    qp_received = 0;
    dropped_by_bench = 0;
    wait_ring_idle();
    core_lane_enable = ring_registers[9];
    driver_abort = 1'b0;

    // The beat left from core_reset_a stays offered through edges 1 to 3
    // after the release, and core_reset_b's first beat takes its place at
    // edge 4, the first cycle after the reset ends.
    rst_n = 1'b1;
    sweep_check_due = 1'b1;
    watch_sweep();
    drains_checked_from = sweep_from;
    pairing_gap_to = sweep_from;
    push_ring(RING_WRITE, {4'h8, 4'd9, 16'(enable_before_reset)});
    $display("rst_n high at cycle %0d", aqp_bench_pkg::cycle);
    repeat (3) @(negedge clk);
    run_stimulus(1'b0);
  endtask

`ifdef AQP_STATUS_PROBES
  // Short core resets against the status request, with the counter moving.
  // Both lanes are disabled, so every record is dropped and counted, and the
  // banks see only their sweeps. Each pulse starts a chosen number of cycles
  // after status_request changes, and stepping that delay and the pulse length
  // moves the clk side's first snapshot out of reset across the ring's loads.
  bit status_traffic = 1'b0;

  task automatic status_traffic_loop();
    logic [175:0] beat;
    driver_busy = 1'b1;
    while (status_traffic) begin
      beat = random_beat();
      beat[87:82] = 6'b000001;
      beat[175:170] = 6'b000010;
      offer_beat(beat);
    end
    driver_busy = 1'b0;
  endtask

  task automatic wait_status_recovery(input int cycles);
    while (beats_accepted == beats_at_release) begin
      @(negedge clk);
    end
    repeat (cycles) @(negedge clk);
  endtask

  task automatic run_status_reset();
    int lengths [4] = '{8, 6, 10, 12};
    int delays;
    int pulse;
    longint changed_at;
    delays = 16;
    watchdog_cycles = 4 * delays * 1000 + 20000;
    initial_reset();
    push_ring(RING_WRITE, {4'h8, 4'd9, 16'd0});
    wait_ring_idle();
    repeat (64) @(negedge clk);
    status_traffic = 1'b1;
    fork
      status_traffic_loop();
    join_none

    pulse = 0;
    foreach (lengths[choice]) begin
      for (int delay = 0; delay < delays; delay++) begin
        wait_status_recovery(100);

        @(dut.u_config.status_request);
        changed_at = aqp_bench_pkg::cycle;
        @(negedge clk);
        repeat (delay) @(negedge clk);
        rst_n = 1'b0;
        lanes_in_reset();
        $display("status reset %0d: rst_n low at cycle %0d for %0d cycles, %0d after status_request changed in cycle %0d",
                 pulse, aqp_bench_pkg::cycle, lengths[choice], delay, changed_at);
        repeat (lengths[choice]) @(negedge clk);

        // The counter restarts, and no beat passes until the sweep is done.
        rst_n = 1'b1;
        dropped_by_bench = 0;
        sweep_check_due = 1'b1;
        watch_sweep();
        pulse++;
      end
    end

    wait_status_recovery(200);
    status_traffic = 1'b0;
    while (driver_busy) begin
      @(negedge clk);
    end
  endtask
`endif

  // A lane record at (0, 0) whose vertical vector lies beyond the old clamp
  // of -192 to +192, so that all its parts fall outside a frame one row high
  function automatic bit [87:0] outside_record(int dest, bit last);
    bit [87:0] record;
    record = 88'({random_next(), random_next(), random_next()});
    record[38:28] = 11'(int'(random_next() % 33) - 16);
    record[47:39] = (random_next() % 2 == 0) ? 9'(193 + random_next() % 63) : 9'(-256 + int'(random_next() % 63));
    record[83:82] = 2'(dest);
    record[85:84] = 2'd0;
    record[87] = last;
    return record;
  endfunction

  function automatic bit [7:0] next_pass(int lane);
    bit [135:0] entry;
    bit [7:0] pass;
    bit any;
    pass = '0;
    any = 1'b0;
    for (int parity = 0; parity < 2; parity++) begin
      if (prop_count[lane][parity] > 0) begin
        entry = prop_entry(lane, parity, prop_count[lane][parity]);
        if (!any || entry[135:128] > pass) begin
          pass = entry[135:128];
        end
        any = 1'b1;
      end
    end
    return any ? pass + 8'd1 : 8'd0;
  endfunction

  // The dropped-record counter driven past 65,535 after the case: one pass
  // per lane of far vertical vectors in a 4x1 frame, which drains as one even
  // zero word, and then two records for disabled lanes in every beat. No
  // record counts anywhere else, and address 13 stays zero.
  task automatic saturate_counters();
    int beats;
    beats = 32768;
    own_traffic = 1'b1;
    watchdog_cycles = aqp_bench_pkg::cycle + 8 * beats + 20000;
    push_ring(RING_WRITE, {4'h8, 4'd7, 16'd4});
    push_ring(RING_WRITE, {4'h8, 4'd8, 16'd1});
    wait_ring_idle();
    repeat (64) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      bit [7:0] pass;
      pass = next_pass(lane);
      set_prop_entry(lane, 0, prop_count[lane][0] + 1, {pass, 128'h0});
      set_prop_entry(lane, 0, prop_count[lane][0] + 2, {pass, 128'h0});
      prop_count[lane][0] += 2;
    end
    for (int index = 0; index < beats; index++) begin
      offer_beat({outside_record(2, index == beats - 1), outside_record(1, index == beats - 1)});
    end
    while (!outputs_complete()) begin
      @(negedge clk);
    end

    push_ring(RING_WRITE, {4'h8, 4'd9, 16'd0});
    wait_ring_idle();
    repeat (64) @(negedge clk);
    for (int index = 0; index < beats; index++) begin
      offer_beat({outside_record(2, 1'b0), outside_record(1, 1'b0)});
    end
    repeat (64) @(negedge clk);

    reply_seen[12] = 1'b0;
    reply_seen[13] = 1'b0;
    push_ring(RING_READ, {4'h0, 4'd12, 16'h0});
    push_ring(RING_READ, {4'h0, 4'd13, 16'h0});
    wait_ring_idle();
    repeat (2) @(negedge ring_clk);
    check_reply(12, 16'hffff, "after more than 65,535 dropped records");
    check_reply(13, 16'h0000, "after 65,536 lane records with vertical vectors beyond 192 quarter-pel");
  endtask

  // Shortest ring reset against a configuration held in the core. Three
  // writes leave the write toggle at 1, and ring_rst_n is then sampled low
  // at exactly two ring_clk edges. Each lane's record straddles one edge of
  // the written frame, lane 0 its last column and lane 1 its last row, so
  // that a pass on any other frame size drains other words. The mapper
  // frame goes first, so that its QPs are checked before a wrong pass fills
  // the error count. It has no propagate cost and activity at the frame
  // mean, so every QP is base_qp.
  localparam int STRADDLE_PART = 1333;

  int ring_reset_low_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_low_edges++;
    end
  end

  // Costs 3000, 1000 and 5000 give an amount of 5333, and the vector's
  // half-group fractions split it into four parts of STRADDLE_PART (model).
  function automatic bit [87:0] straddle_record(int dest, int column, int row);
    bit [87:0] record;
    record = '0;
    record[13:0] = 14'd3000;
    record[27:14] = 14'd1000;
    record[38:28] = 11'(32 * column + 16);
    record[47:39] = 9'(32 * row + 16);
    record[69:54] = 16'd5000;
    record[83:82] = 2'(dest);
    record[86] = 1'b1;
    record[87] = 1'b1;
    return record;
  endfunction

  function automatic bit [87:0] flat_mapper_record(bit last);
    bit [87:0] record;
    record = '0;
    record[13:0] = 14'd100;
    record[83:82] = 2'd3;
    record[87] = last;
    return record;
  endfunction

  task automatic short_reset_pass(input string label, input int width, input int height, input int base_qp,
                                  output int prop_beats, output int qp_beats);
    int stride;
    int words [2];
    int corner [LANES][2];
    bit [35:0] parts [LANES];
    bit [127:0] beats [LANES][2][int];
    int groups;
    int prop_before;
    int qp_before;
    bit [63:0] fields;

    // Parts inside the frame
    stride = (width + 15) / 16;
    words[0] = stride * ((height + 1) / 2);
    words[1] = stride * (height / 2);
    corner[0] = '{width - 1, 0};
    corner[1] = '{0, height - 1};
    for (int lane = 0; lane < LANES; lane++) begin
      parts[lane] = '0;
      for (int part = 0; part < 4; part++) begin
        int x;
        int y;
        int word;
        x = corner[lane][0] + part % 2;
        y = corner[lane][1] + part / 2;
        if (x >= width || y >= height) begin
          continue;
        end
        word = (y / 2) * stride + x / 16;
        parts[lane][9 * (2 * (y % 2) + x % 2) +: 9] = {1'b1, 8'(word)};
        if (!beats[lane][y % 2].exists(2 * word + x % 2)) begin
          beats[lane][y % 2][2 * word + x % 2] = '0;
        end
        beats[lane][y % 2][2 * word + x % 2][16 * ((x / 2) % 8) +: 16] = 16'(STRADDLE_PART);
      end
    end

    // Expected streams
    for (int lane = 0; lane < LANES; lane++) begin
      bit [7:0] pass;
      pass = next_pass(lane);
      for (int parity = 0; parity < 2; parity++) begin
        for (int beat = 0; beat < 2 * words[parity]; beat++) begin
          set_prop_entry(lane, parity, prop_count[lane][parity] + 1,
                         {pass, beats[lane][parity].exists(beat) ? beats[lane][parity][beat] : 128'h0});
          prop_count[lane][parity]++;
        end
      end
      parts_count[lane]++;
    end
    groups = width * height;
    for (int first = 0; first < groups; first += 8) begin
      fields = '0;
      for (int field = 0; field < 8 && first + field < groups; field++) begin
        fields[8 * field +: 8] = 8'(base_qp);
      end
      qp_expected[qp_count + 1] = {first + 8 >= groups, fields};
      qp_count++;
    end

    prop_before = prop_received[0][0] + prop_received[0][1] + prop_received[1][0] + prop_received[1][1];
    qp_before = qp_received;
    for (int group = 0; group < groups; group++) begin
      offer_beat({88'h0, flat_mapper_record(group == groups - 1)});
    end
    offer_beat({straddle_record(2, corner[1][0], corner[1][1]), straddle_record(1, corner[0][0], corner[0][1])});

    // Own traffic has no parts from a case file, so the bank checks take them from here.
    for (int lane = 0; lane < LANES; lane++) begin
      lane_records[lane][lane_records[lane].size() - 1].parts = parts[lane];
    end
    while (!outputs_complete()) begin
      @(negedge clk);
    end
    repeat (64) @(negedge clk);

    prop_beats = prop_received[0][0] + prop_received[0][1] + prop_received[1][0] + prop_received[1][1] - prop_before;
    qp_beats = qp_received - qp_before;
    $display("%s pass: %0d x %0d, %0d prop beats and %0d QP beats taken, expected %0d and %0d",
             label, width, height, prop_beats, qp_beats, 2 * LANES * (words[0] + words[1]), (groups + 7) / 8);
  endtask

  task automatic run_ring_reset_short();
    int width;
    int height;
    int base_qp;
    int prop_beats;
    int qp_beats;
    int low_edges;
    width = 14;
    height = 2;
    base_qp = 22;
    own_traffic = 1'b1;
    watchdog_cycles = 40000;
    initial_reset();

    // Odd number of writes
    push_ring(RING_WRITE, {4'h8, 4'd7, 16'(width)});
    push_ring(RING_WRITE, {4'h8, 4'd8, 16'(height)});
    push_ring(RING_WRITE, {4'h8, 4'd0, 16'(base_qp)});
    wait_ring_idle();
    repeat (64) @(negedge clk);
    short_reset_pass("before the ring reset", width, height, base_qp, prop_beats, qp_beats);

    // Two low edges, changed at falling edges
    @(negedge ring_clk);
    ring_reset_low_edges = 0;
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    low_edges = ring_reset_low_edges;
    $display("ring_rst_n sampled low at %0d ring_clk rising edges, high again at cycle %0d", low_edges, aqp_bench_pkg::cycle);
    if (low_edges != 2) begin
      fail($sformatf("ring_rst_n sampled low at %0d ring_clk rising edges, expected 2", low_edges));
    end
    repeat (12) @(negedge ring_clk);
    repeat (64) @(negedge clk);

    short_reset_pass("after the ring reset", width, height, base_qp, prop_beats, qp_beats);
    $display("ring reset short: %0d lanes, %0d prop beats and %0d QP beats at base_qp %0d checked after a ring reset of %0d edges",
             LANES, prop_beats, qp_beats, base_qp, low_edges);
  endtask

  // End of run
  task automatic finish_run();
    int dropped_expected;
    while (driver_busy) begin
      @(negedge clk);
    end
    while (!outputs_complete()) begin
      @(negedge clk);
    end
    repeat (300) @(negedge clk);

    // Registers over the ring
    wait_ring_idle();
    for (int address = 0; address < 16; address++) begin
      reply_seen[address] = 1'b0;
      push_ring(RING_READ, {4'h0, 4'(address), 16'h0});
    end
    wait_ring_idle();
    repeat (2) @(negedge ring_clk);
    for (int address = 0; address < 16; address++) begin
      if (!reply_seen[address]) begin
        fail($sformatf("no reply to the read of register %0d", address));
      end
    end
    // The status test has no case file, and its counter restarts with every
    // reset, so it expects the records that the bench dropped since the last.
    dropped_expected = (test_name == "status_reset") ? dropped_by_bench : int'(status_expected[1]);
    if (replies[12] != dropped_expected) begin
      fail($sformatf("dropped_records reads %0d, expected %0d", replies[12], dropped_expected));
    end
    if (replies[13] != 0) begin
      fail($sformatf("address 13 reads %0d, expected 0", replies[13]));
    end
    if (test_name != "status_reset" && dropped_by_bench != int'(status_expected[1])) begin
      fail($sformatf("the bench dropped %0d records where %s counts %0d", dropped_by_bench, case_name, status_expected[1]));
    end

    // Every record of the case accepted
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_accepted[lane] != parts_count[lane]) begin
        fail($sformatf("lane %0d accepted %0d records, %s lists %0d", lane, lane_accepted[lane], case_name, parts_count[lane]));
      end
    end
    $display("%0d beats accepted, lane records %0d and %0d, prop beats %0d and %0d, QP beats %0d, %0d bank writes, %0d core cycles",
             beats_accepted, lane_records[0].size(), lane_records[1].size(), prop_received[0][0] + prop_received[0][1],
             prop_received[1][0] + prop_received[1][1], qp_received, aqp_bench_pkg::writes.size(), aqp_bench_pkg::cycle);

    if (test_name == "ring_config") begin
      saturate_counters();
    end
    check_bank_writes();
    if (test_name == "workload" || test_name == "unipred" || test_name == "sparse") begin
      check_lane_rate();
    end
`ifdef AQP_CLOCK_PROBES
    check_quiet_clocks();
`endif
`ifdef AQP_STATUS_PROBES
    check_snapshot_loads();
`endif

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end
    backpressure = (test_name == "backpressure");
    reset_ring_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        prop_received[lane][parity] = 0;
        prop_count[lane][parity] = 0;
      end
      word_open[lane] = -1;
      lane_in_pass[lane] = 1'b0;
      lane_passes_open[lane] = 0;
      lane_quiet_from[lane] = NEVER;
      lane_accepted[lane] = 0;
      parts_count[lane] = 0;
    end
    for (int address = 0; address < 16; address++) begin
      replies[address] = 0;
      reply_seen[address] = 1'b0;
    end
    clear_bank_contents();
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "core_reset": run_core_reset();
`ifdef AQP_STATUS_PROBES
      "status_reset": run_status_reset();
`endif
      "ring_reset_short": run_ring_reset_short();
      "workload", "unipred", "backpressure", "ring_reset", "ring_config", "edges", "mapper", "multiref", "forwarding", "small", "sparse": begin
        load_case(test_name);
        watchdog_cycles = 4 * case_cycles() + 20000;
        initial_reset();
        run_stimulus(1'b1);
      end
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule

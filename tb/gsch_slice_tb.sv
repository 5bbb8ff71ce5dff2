`timescale 1ns/1ps

// Unit testbench of the heap slice against a plain model of its 1,024 slots
module gsch_slice_tb;

  // Cycles from the op input register to the root output registers
  localparam LATENCY = 11;
  localparam [15:0] EMPTY = 16'hffff;
  localparam MAX_CYCLES = 60000;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg         op_valid = 1'b0;
  reg  [9:0]  op_id = 10'd0;
  reg  [15:0] op_key = 16'd0;
  reg         scan_en = 1'b0;
  reg  [3:0]  scan_in = 4'd0;
  wire [15:0] root_key;
  wire [9:0]  root_id;
  wire [5:0]  root_tag;
  wire        root_ready;
  wire [3:0]  scan_out;

  gsch_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_id      (op_id),
    .op_key     (op_key),
    .root_key   (root_key),
    .root_id    (root_id),
    .root_tag   (root_tag),
    .root_ready (root_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clock
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = !clk;
  end

  // Random numbers, the same sequence in every simulator
  reg [31:0] random_state;

  function automatic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic [9:0] random_id();
    return 10'(random_word() % 1023);
  endfunction

  function automatic [15:0] random_key();
    reg [31:0] draw;
    draw = random_word();
    case (draw[2:0])
      3'd0: return 16'h0000;
      3'd1: return 16'hfffe;
      3'd2: return EMPTY;
      3'd3: return 16'(draw[12:8]);
      3'd4: return 16'(draw[20:8]);
      default: return draw[31:16];
    endcase
  endfunction

  // Model of the slots, the root that it gives and the SETs still climbing
  reg [15:0] model [0:1023];
  reg [15:0] model_key;
  reg [9:0]  model_id;
  reg [5:0]  model_tag;

  reg        climb_valid [0:LATENCY-1];
  reg [9:0]  climb_id    [0:LATENCY-1];
  reg [15:0] climb_key   [0:LATENCY-1];

  task automatic find_root();
    model_key = EMPTY;
    model_id = 10'd0;
    for (int slot = 1022; slot >= 0; slot = slot - 1) begin
      if (model[slot] <= model_key) begin
        model_key = model[slot];
        model_id = 10'(slot);
      end
    end
  endtask

  task automatic clear_model();
    for (int slot = 0; slot < 1024; slot = slot + 1)
      model[slot] = EMPTY;
    for (int stage = 0; stage < LATENCY; stage = stage + 1)
      climb_valid[stage] = 1'b0;
    model_key = EMPTY;
    model_id = 10'd0;
    model_tag = 6'd0;
  endtask

  // Port sampling, on the same edge as the slice's input registers
  reg        sampled_valid = 1'b0;
  reg [9:0]  sampled_id;
  reg [15:0] sampled_key;

  always @(posedge clk) begin
    sampled_valid <= op_valid;
    sampled_id <= op_id;
    sampled_key <= op_key;
  end

  // Expected root_ready. It falls on the second edge after rst_n is seen low
  // and rises READY_CYCLES edges after the first edge with rst_n seen high.
  localparam READY_CYCLES = 129;

  reg     reset_seen = 1'b1;
  reg     ready_known = 1'b0;
  integer ready_count = 0;

  always @(posedge clk) begin
    reset_seen <= rst_n;
    if (!reset_seen) begin
      ready_count <= 0;
      ready_known <= 1'b1;
    end else if (ready_count < READY_CYCLES) begin
      ready_count <= ready_count + 1;
    end
  end

  wire expected_ready = ready_count >= READY_CYCLES;

  // Checks, half a cycle after each edge, once reset has acted. A SET counts
  // as taken when root_ready is high in the cycle after the edge that
  // sampled it.
  integer errors = 0;
  integer checks = 0;
  integer taken = 0;
  integer cycle = 0;
  reg     in_reset = 1'b1;

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (in_reset && !root_ready) begin
      clear_model();
    end else begin
      if (climb_valid[LATENCY-1]) begin
        model[climb_id[LATENCY-1]] = climb_key[LATENCY-1];
        model_tag = model_tag + 6'd1;
        find_root();
      end
      for (int stage = LATENCY - 1; stage > 0; stage = stage - 1) begin
        climb_valid[stage] = climb_valid[stage-1];
        climb_id[stage] = climb_id[stage-1];
        climb_key[stage] = climb_key[stage-1];
      end
      climb_valid[0] = sampled_valid && root_ready;
      climb_id[0] = sampled_id;
      climb_key[0] = sampled_key;
      if (climb_valid[0])
        taken = taken + 1;
    end

    if (ready_known && root_ready !== expected_ready) begin
      errors = errors + 1;
      if (errors <= 10)
        $error("cycle %0d: root_ready %b, expected %b", cycle, root_ready, expected_ready);
    end
    if (ready_known && root_ready) begin
      checks = checks + 1;
      if (root_key !== model_key || root_id !== model_id || root_tag !== model_tag) begin
        errors = errors + 1;
        if (errors <= 10)
          $error("cycle %0d: root key %h id %0d tag %0d, model key %h id %0d tag %0d",
                 cycle, root_key, root_id, root_tag, model_key, model_id, model_tag);
      end
    end
    if (scan_out !== 4'b0000) begin
      errors = errors + 1;
      $error("cycle %0d: scan_out %b", cycle, scan_out);
    end
  end

  // Stimulus helpers, all driven just after a falling edge
  task automatic send(input [9:0] id, input [15:0] key);
    op_valid = 1'b1;
    op_id = id;
    op_key = key;
    @(negedge clk);
  endtask

  task automatic idle(input integer cycles);
    op_valid = 1'b0;
    op_id = random_id();
    op_key = random_key();
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    idle(LATENCY + 2);
  endtask

  // Reset, with SETs that must be ignored until root_ready, and a SET in
  // the first cycle that root_ready is seen. A second reset can cut the
  // sweep short after sweep_cycles.
  task automatic ignored_sets(input integer cycles);
    for (int count = 0; count < cycles; count = count + 1) begin
      op_valid = count == 0 || random_word() % 2 == 0;
      op_id = random_id();
      op_key = random_key();
      @(negedge clk);
    end
  endtask

  task automatic reset_slice(input integer cycles, input integer sweep_cycles, input [15:0] first_key);
    integer waited;
    in_reset = 1'b1;
    rst_n = 1'b0;
    ignored_sets(cycles);
    rst_n = 1'b1;
    if (sweep_cycles > 0) begin
      ignored_sets(sweep_cycles);
      rst_n = 1'b0;
      ignored_sets(2);
      rst_n = 1'b1;
    end
    waited = 0;
    while (root_ready && waited < 4) begin
      ignored_sets(1);
      waited = waited + 1;
    end
    waited = 0;
    while (!root_ready && waited < 600) begin
      op_valid = random_word() % 2 == 0;
      op_id = random_id();
      op_key = 16'(random_word() % 8);
      @(negedge clk);
      waited = waited + 1;
    end
    if (!root_ready) begin
      errors = errors + 1;
      $error("cycle %0d: no root_ready after %0d cycles", cycle, waited);
    end
    in_reset = 1'b0;
    send(random_id(), first_key);
  endtask

  // SETs that meet at every level: two IDs that differ in one bit share
  // the levels above that bit, at distance one, two and three cycles
  task automatic meet(input [9:0] base, input integer bit_index, input integer gap);
    reg [9:0] other;
    other = base ^ (10'd1 << bit_index);
    if (other == 10'd1023)
      other = base;
    send(base, 16'd500);
    idle(gap);
    send(other, 16'd400);
    idle(gap);
    send(base, 16'd300);
    idle(gap);
    send(other, 16'd300);
    idle(gap);
    send(base, 16'd299);
    send(other, 16'd299);
    send(base, 16'hfffe);
    idle(gap);
    send(other, 16'hfffe);
    send(base, EMPTY);
    idle(gap);
    send(other, 16'h0000);
    send(other, EMPTY);
    idle(gap);
  endtask

  // Empty every slot that holds a key
  task automatic empty_all();
    drain();
    for (int slot = 0; slot < 1023; slot = slot + 1) begin
      if (model[slot] != EMPTY)
        send(10'(slot), EMPTY);
    end
    drain();
  endtask

  task automatic directed();
    // From an empty slice, so that nodes untouched since reset reach the root
    empty_all();

    // One ID back to back
    send(10'd5, 16'd100);
    send(10'd5, 16'd50);
    send(10'd5, 16'd200);
    send(10'd5, EMPTY);
    send(10'd5, 16'd7);
    send(10'd5, 16'd7);
    send(10'd5, EMPTY);
    drain();

    // Siblings, equal keys go to the lower ID
    send(10'd6, 16'd40);
    send(10'd7, 16'd30);
    send(10'd6, 16'd30);
    send(10'd7, 16'd29);
    send(10'd6, 16'd29);
    send(10'd7, EMPTY);
    send(10'd6, EMPTY);
    drain();

    // Every level, every distance
    for (int gap = 0; gap < 3; gap = gap + 1)
      for (int bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
        meet(random_id(), bit_index, gap);
    drain();

    // Extreme keys and the highest ID
    send(10'd1022, 16'hfffe);
    drain();
    send(10'd1000, 16'h0000);
    send(10'd3, 16'h0000);
    drain();
    send(10'd3, EMPTY);
    drain();
    send(10'd1000, EMPTY);
    send(10'd1022, EMPTY);
    drain();

    // Equal keys on many IDs, then raised one by one
    for (int count = 0; count < 48; count = count + 1)
      send(random_id(), 16'd77);
    drain();
    for (int count = 0; count < 1023; count = count + 1) begin
      if (model[count] == 16'd77)
        send(10'(count), 16'd78 + 16'(count));
    end
    empty_all();
  endtask

  // Every node of every level is read as a sibling while it holds the
  // smallest key, so that a node that missed its write shows at the root
  task automatic sibling_reads();
    reg [9:0] base;
    reg [9:0] other;
    empty_all();
    for (int group = 0; group < 64; group = group + 1) begin
      base = 10'(group * 16) | 10'(random_word() % 16);
      if (base == 10'd1023)
        base = 10'd1022;
      send(base, 16'd100);
      for (int bit_index = 0; bit_index < 10; bit_index = bit_index + 1) begin
        other = base ^ (10'd1 << bit_index);
        if (other != 10'd1023) begin
          send(other, 16'd200);
          send(other, EMPTY);
        end
      end
      send(base, EMPTY);
    end
    drain();
  endtask

  // Random traffic; a pool narrows the IDs so that SETs collide at every level
  task automatic random_traffic(input integer cycles, input [9:0] mask, input integer load);
    reg [9:0] base;
    reg [9:0] id;
    base = random_id();
    repeat (cycles) begin
      if (random_word() % 100 < load) begin
        id = (base & ~mask) | (random_id() & mask);
        if (id == 10'd1023)
          id = 10'd1022;
        send(id, random_key());
      end else begin
        idle(1);
      end
    end
  endtask

  // Fill every slot, then empty them all in a shuffled order
  task automatic fill_and_empty();
    reg [9:0] order [0:1022];
    reg [9:0] swap;
    integer other;
    for (int slot = 0; slot < 1023; slot = slot + 1)
      order[slot] = 10'(slot);
    for (int slot = 1022; slot > 0; slot = slot - 1) begin
      other = random_word() % (slot + 1);
      swap = order[slot];
      order[slot] = order[other];
      order[other] = swap;
    end
    for (int slot = 0; slot < 1023; slot = slot + 1)
      send(order[slot], 16'(random_word() % 4096));
    for (int slot = 1022; slot >= 0; slot = slot - 1)
      send(order[slot], EMPTY);
    drain();
  endtask

  // Sequence
  integer seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e3779b9 ^ seed;
    clear_model();

    @(negedge clk);
    reset_slice(12, 0, EMPTY);
    directed();
    sibling_reads();
    random_traffic(2000, 10'h3ff, 100);
    random_traffic(1500, 10'h007, 100);
    random_traffic(1500, 10'h0f0, 90);
    random_traffic(1500, 10'h301, 100);
    random_traffic(1000, 10'h3ff, 50);

    // Reset in mid-traffic, then traffic from the first ready cycle
    random_traffic(20, 10'h00f, 100);
    reset_slice(9, 0, random_key());
    random_traffic(1500, 10'h01f, 100);
    fill_and_empty();
    random_traffic(1000, 10'h3ff, 100);

    // Reset in mid-traffic again, once more in the sweep, and for one cycle
    reset_slice(3, 70, random_key());
    random_traffic(1000, 10'h3ff, 100);
    reset_slice(1, 0, 16'h0000);
    random_traffic(500, 10'h3ff, 100);
    drain();

    if (errors == 0 && checks > 10000 && taken > 8000) begin
      $display("checks %0d, SETs %0d, cycles %0d", checks, taken, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d checks %0d SETs %0d", errors, checks, taken);
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    $error("watchdog after %0d cycles", MAX_CYCLES);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

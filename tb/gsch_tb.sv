`timescale 1ns/1ps
// Top-level testbench of the grant scheduler
module gsch_tb;
  import gsch_model_pkg::*;

  // Inputs change on the falling edge of clk and outputs are read a quarter
  // cycle later, away from every edge of the block, so that zero-delay
  // netlists and the derived s_axil_aclk give no races.

  localparam longint WATCHDOG_CYCLES = 100000;
  localparam int SETTLE_CYCLES = 1000;
  localparam int LATENCY_LIMIT = 28;
  localparam int REFILL_LIMIT_HUNDREDTHS = 1800;
  localparam int SWEEP_LIMIT = 600;
  localparam int READY_EDGE = 261;
  localparam int BURST_EVEN = 35;
  localparam int BURST_ODD = 34;
  localparam int ROOM_STREAM = 160;
  localparam int GRANT_RESET_EDGES = 3;
  localparam int AXI_READY_FALL_EDGES = 2;
  localparam int AXI_READY_RISE_EDGES = 2;
  localparam int FAILURE_PRINTS = 40;
  localparam int LADDER_RUNGS = 128;
  localparam int LADDER_BASE = 4000;
  localparam int LADDER_STEP = 400;

  // Rungs are granted every 18 cycles and an arrival decides 7 cycles after
  // its transfer. So a rung's descriptor comes 8 cycles before the next rung
  // is pulled and 23 before the root behind that one shows. The lowered
  // message must decide in between, and the new ones after that root shows
  // but before the lowered key lands.
  localparam int LOWER_FROM = 9;
  localparam int LOWER_TO = 14;
  localparam int FOLLOW_FROM = 17;
  localparam int ANSWER_HOLD = 60;

  localparam int ADDRESS_ID = 'h00;
  localparam int ADDRESS_CONTROL = 'h04;
  localparam int ADDRESS_WINDOW = 'h08;
  localparam int ADDRESS_STATUS = 'h0c;
  localparam int ADDRESS_ERR_ID = 'h10;
  localparam int ADDRESS_ERR_INACTIVE = 'h14;
  localparam int ADDRESS_ERR_ACTIVE = 'h18;
  localparam int ADDRESS_ERR_OVERSIZE = 'h1c;
  localparam int ADDRESS_ARRIVALS = 'h20;
  localparam int ADDRESS_GRANTS = 'h24;

  localparam int GENERATE_NONE = 0;
  localparam int GENERATE_WORKLOAD = 1;
  localparam int GENERATE_SLICE_STREAM = 2;
  localparam int GENERATE_TOTALS = 3;
  localparam int GENERATE_ONE_ID = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        arr_valid;
  wire         arr_ready;
  logic [47:0] arr_data;
  wire         gnt_valid;
  logic        gnt_ready;
  wire  [47:0] gnt_data;
  wire         s_axil_aclk;
  logic        s_axil_aresetn;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  wire  [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  logic [7:0]  s_axil_araddr;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  logic        scan_en;
  logic [26:0] scan_in;
  wire  [26:0] scan_out;

  gsch_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .arr_valid      (arr_valid),
    .arr_ready      (arr_ready),
    .arr_data       (arr_data),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (gnt_ready),
    .gnt_data       (gnt_data),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  gsch_model  model;
  gsch_random random;
  string      test_name;
  int         seed;
  real        period_ns;
  longint     cycle;
  int         failures;
  event       tick;

  // Arrival side
  logic [47:0] arrival_queue [$];
  bit          arrival_fire;
  int          generate_mode;
  longint      arrival_count;
  longint      last_arrival_time;
  longint      arrival_times [$];

  // Grant side
  int          ready_mode;
  int          ready_percent;
  bit          grant_fire;
  logic [47:0] grant_word;
  bit          grant_waiting;
  logic [47:0] grant_waiting_word;
  longint      last_blocked_time;
  longint      last_write_time;
  bit          probe_active;
  int          probe_count;
  longint      probe_last_time;
  bit          answer_grants;
  int          answer_delay_max;
  longint      answer_hold_until;
  int          answer_waiting [$];
  longint      answer_due [$];
  bit          answered [4096];
  bit          reserved [4096];
  int          watch_id;
  int          watch_offset;
  longint      watch_time;

  // Core reset
  bit          core_reset_request;
  int          core_reset_edges;
  longint      core_release_time;
  longint      core_ready_time;
  bit          sweep_pending;
  int          aclk_rises;
  logic        aclk_previous;
  bit          aclk_rose;
  bit          status_rvalid_previous;

  // AXI4-Lite side
  bit          axi_reset_request;
  int          axi_reset_edges;
  longint      axi_reset_time;
  bit          write_busy;
  bit          write_address_done;
  bit          write_data_done;
  bit          write_address_fire;
  bit          write_data_fire;
  bit          write_response_fire;
  int          write_address;
  int          write_data;
  int          write_strobe;
  int          write_data_delay;
  int          write_address_delay;
  longint      write_accept_time;
  bit          write_done;
  bit          read_busy;
  bit          read_address_done;
  bit          read_address_fire;
  bit          read_data_fire;
  bit          read_hold;
  bit          write_hold;
  int          read_address;
  int unsigned read_result;
  int unsigned read_capture;
  bit          read_done;
  int          read_address_waits;
  bit          reset_checks;
  bit          axi_edge;

  // Figures
  int          latency_largest;

  // Clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting

  task automatic fail(string text);
    failures++;
    if (failures <= FAILURE_PRINTS)
      $display("CHECK FAIL at cycle %0d: %s", cycle, text);
  endtask

  task automatic finish_run();
    if (model != null)
      while (model.failures.size() != 0) begin
        fail(model.failures[0]);
        model.failures.delete(0);
      end
    if (failures == 0) begin
      $display("%s: all checks passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d checks failed", test_name, failures);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  task automatic abort(string text);
    fail(text);
    finish_run();
  endtask

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    abort("watchdog: run did not finish");
  end

  // Arrival words

  function automatic logic [47:0] first_packet(int id, int length, int size);
    return {3'b000, 1'b1, 16'(length), 16'(size), 12'(id)};
  endfunction

  function automatic logic [47:0] later_packet(int id, int size);
    return {3'b000, 1'b0, 16'd0, 16'(size), 12'(id)};
  endfunction

  // Grant handling, at the edge of the transfer

  // Descriptors that leave in the first edges of a core reset are checked
  // against the state before it, since the reset pipeline takes a few edges.
  task automatic take_grant(logic [47:0] word, longint when, int reset_edge);
    string problem;
    int id;
    id = int'(word[11:0]);

    if (reset_edge > GRANT_RESET_EDGES) begin
      fail($sformatf("descriptor delivered at edge %0d of a core reset: %h", reset_edge, word));
      return;
    end
    if (reset_edge > 1)
      problem = model.check_grant(word, model.core_reset_time, 0);
    else
      problem = model.check_grant(word, when, reset_edge == 0);
    if (problem != "")
      fail(problem);

    if (probe_active) begin
      model.probe_grant(word);
      probe_count++;
      probe_last_time = when;
    end
    if (id == watch_id && watch_time < 0 && word[46:44] == 3'd0 && int'(word[27:12]) >= watch_offset)
      watch_time = when;
    if (answer_grants && id < ID_COUNT && model.remaining[id] != 0 && !answered[id]) begin
      answered[id] = 1;
      if (answer_delay_max == 0 && when >= answer_hold_until) begin
        arrival_queue.push_back(later_packet(id, model.remaining[id]));
      end else begin
        longint due;
        due = (answer_delay_max == 0) ? when : when + random.range(1, answer_delay_max);
        if (due < answer_hold_until)
          due = answer_hold_until;
        answer_waiting.push_back(id);
        answer_due.push_back(due);
      end
    end
  endtask

  task automatic take_arrival(logic [47:0] word, longint when);
    int id;
    id = int'(word[11:0]);
    model.arrive(word, when);
    if (id < ID_COUNT)
      reserved[id] = 0;
    arrival_count++;
    last_arrival_time = when;
    arrival_times.push_back(when);
    if (id < ID_COUNT && model.remaining[id] == 0)
      answered[id] = 0;
  endtask

  // Generators, called when the arrival queue runs empty

  int stream_step;
  int stream_ids [$];

  function automatic bit id_fits(int id, int slice_mask, int bank);
    if (slice_mask != 0 && !slice_mask[id % 4])
      return 0;
    if (bank >= 0 && ((id >> 3) & 1) != bank)
      return 0;
    return model.remaining[id] == 0 && !reserved[id];
  endfunction

  // An ID handed out stays reserved until its arrival is taken, so that
  // first packets queued together never share one.
  function automatic int free_id(int slice_mask, int bank);
    int start;
    for (int tries = 0; tries < 100; tries++) begin
      int id;
      id = random.below(ID_COUNT);
      if (id_fits(id, slice_mask, bank)) begin
        reserved[id] = 1;
        return id;
      end
    end
    start = random.below(ID_COUNT);
    for (int step = 0; step < ID_COUNT; step++)
      if (id_fits((start + step) % ID_COUNT, slice_mask, bank)) begin
        reserved[(start + step) % ID_COUNT] = 1;
        return (start + step) % ID_COUNT;
      end
    return -1;
  endfunction

  function automatic int smallest_active();
    int best;
    best = -1;
    foreach (model.active_ids[i]) begin
      int id;
      id = model.active_ids[i];
      if (best < 0 || model.remaining[id] < model.remaining[best])
        best = id;
    end
    return best;
  endfunction

  function automatic logic [47:0] workload_arrival();
    int choice;
    int id;
    int size;
    choice = random.below(100);
    if (model.active_count < 200 || (choice < 40 && model.active_count < 1500)) begin
      int length;
      id = free_id(0, -1);
      length = random.range(1500, 60000);
      size = random.range(64, 1500);
      if (size >= length)
        size = length - 1;
      return first_packet(id, length, size);
    end
    id = model.active_ids[random.below(model.active_ids.size())];
    if (choice < 85) begin
      size = random.range(64, 1500);
      if (size > model.remaining[id])
        size = model.remaining[id];
    end else begin
      size = model.remaining[id];
    end
    return later_packet(id, size);
  endfunction

  // Single-packet and two-packet messages, all on slice 0
  function automatic logic [47:0] slice_stream_arrival();
    int id;
    stream_step++;
    while (stream_ids.size() > 6 && stream_step % 3 == 0) begin
      id = stream_ids.pop_front();
      if (model.remaining[id] != 0)
        return later_packet(id, model.remaining[id]);
    end
    id = free_id(1, -1);
    if (stream_step % 3 == 1) begin
      int length;
      length = random.range(64, 1500);
      return first_packet(id, length, length);
    end
    stream_ids.push_back(id);
    return first_packet(id, 5000, 1000);
  endfunction

  // Seven long first packets and one completion of the smallest message in
  // every eight arrivals, every ID on one total bank
  int totals_bank;

  function automatic logic [47:0] totals_arrival();
    int id;
    stream_step++;
    if (stream_step % 8 == 0) begin
      id = smallest_active();
      if (id >= 0)
        return later_packet(id, model.remaining[id]);
    end
    id = free_id(14, totals_bank);
    if (id < 0)
      id = free_id(15, totals_bank);
    return first_packet(id, random.range(30000, 60000), 1000);
  endfunction

  // Every arrival to one ID: size-1 packets, then first packets and
  // completions in turn
  int one_id;

  function automatic logic [47:0] one_id_arrival();
    stream_step++;
    if (stream_step < 200 && model.remaining[one_id] > 1)
      return later_packet(one_id, 1);
    if (model.remaining[one_id] != 0)
      return later_packet(one_id, model.remaining[one_id]);
    return first_packet(one_id, random.range(2, 3000), 1);
  endfunction

  // Edge handler

  always @(negedge clk) begin
    // transfers at the edge just passed
    if (grant_fire)
      take_grant(grant_word, cycle, rst_n ? 0 : core_reset_edges + 1);
    if (arrival_fire) begin
      take_arrival(arrival_queue[0], cycle);
      void'(arrival_queue.pop_front());
    end
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        model.forget_all(cycle);
        arrival_queue.delete();
        foreach (answered[id]) begin
          answered[id] = 0;
          reserved[id] = 0;
        end
      end
    end else if (core_reset_edges != 0) begin
      core_reset_edges = 0;
      core_release_time = cycle;
      sweep_pending = 1;
    end
    aclk_rose = s_axil_aclk === 1'b1 && aclk_previous === 1'b0;
    if (aclk_rose)
      aclk_rises++;
    aclk_previous = s_axil_aclk;

    // inputs for the next edge
    rst_n = !core_reset_request;
    for (int i = 0; i < answer_due.size(); i++)
      if (answer_due[i] <= cycle) begin
        if (model.remaining[answer_waiting[i]] != 0)
          arrival_queue.push_back(later_packet(answer_waiting[i], model.remaining[answer_waiting[i]]));
        answer_waiting.delete(i);
        answer_due.delete(i);
        i--;
      end
    if (arrival_queue.size() == 0 && rst_n) begin
      case (generate_mode)
        GENERATE_WORKLOAD:     arrival_queue.push_back(workload_arrival());
        GENERATE_SLICE_STREAM: arrival_queue.push_back(slice_stream_arrival());
        GENERATE_TOTALS:       arrival_queue.push_back(totals_arrival());
        GENERATE_ONE_ID:       arrival_queue.push_back(one_id_arrival());
        default: ;
      endcase
    end
    arr_valid = arrival_queue.size() != 0;
    arr_data = arr_valid ? arrival_queue[0] : 48'd0;
    case (ready_mode)
      READY_LOW:    gnt_ready = 1'b0;
      READY_RANDOM: gnt_ready = random.below(100) < ready_percent;
      default:      gnt_ready = 1'b1;
    endcase
    if (!gnt_ready)
      last_blocked_time = cycle;
    axi_edge = s_axil_aclk === 1'b1;
    if (axi_edge)
      axi_drive();

    // Outputs are read a quarter cycle later, so that any path from an
    // input that just changed has settled.
    #(period_ns / 4.0);

    // arr_ready rises at the first edge from READY_EDGE on at which
    // s_axil_aclk rises, counting the first edge that samples rst_n high as 0
    if (sweep_pending && arr_ready === 1'b1) begin
      sweep_pending = 0;
      core_ready_time = cycle;
      if (cycle - core_release_time < READY_EDGE || cycle - core_release_time > READY_EDGE + 1 || !aclk_rose)
        fail($sformatf("arr_ready rose at edge %0d after the release (s_axil_aclk rising there: %0d), expected edge %0d or %0d with s_axil_aclk rising",
                       cycle - core_release_time, aclk_rose, READY_EDGE, READY_EDGE + 1));
    end
    if (sweep_pending && cycle - core_release_time > SWEEP_LIMIT) begin
      sweep_pending = 0;
      fail($sformatf("arr_ready still low %0d cycles after rst_n was released", cycle - core_release_time));
    end
    arrival_fire = arr_valid && arr_ready === 1'b1;

    // An arrival at the first edge of a core reset is allowed and forgotten
    if (reset_checks && !rst_n && core_reset_edges != 0 && arr_ready === 1'b1)
      fail("arr_ready high at an edge where rst_n is asserted");
    if (reset_checks && rst_n && core_reset_edges != 0 && arr_ready === 1'b1)
      fail("arr_ready high in the first cycle after rst_n, ahead of the sweep");

    if (!rst_n)
      grant_waiting = 0;
    if (grant_waiting && core_reset_edges == 0) begin
      if (gnt_valid !== 1'b1)
        fail($sformatf("gnt_valid fell without a transfer, descriptor %h", grant_waiting_word));
      else if (gnt_data !== grant_waiting_word)
        fail($sformatf("gnt_data changed from %h to %h without a transfer", grant_waiting_word, gnt_data));
    end
    grant_fire = gnt_valid === 1'b1 && gnt_ready;
    grant_word = gnt_data;
    grant_waiting = gnt_valid === 1'b1 && !gnt_ready;
    grant_waiting_word = gnt_data;

    if (axi_edge)
      axi_sample();

    ->tick;
  end

  // AXI4-Lite master, driven on the first half of each s_axil_aclk cycle

  task automatic axi_drive();
    if (!s_axil_aresetn) begin
      axi_reset_edges++;
      if (axi_reset_edges == 1)
        axi_reset_time = cycle;
    end

    if (write_address_fire)
      write_address_done = 1;
    if (write_data_fire)
      write_data_done = 1;
    if (write_address_done && write_data_done && write_accept_time < 0) begin
      write_accept_time = cycle;
      model.register_write(write_address, write_data, write_strobe, cycle);
    end
    if (write_response_fire) begin
      model.register_settled(cycle);
      last_write_time = cycle;
      write_busy = 0;
      write_done = 1;
    end
    if (read_address_fire)
      read_address_done = 1;
    if (read_data_fire) begin
      read_result = read_capture;
      read_busy = 0;
      read_done = 1;
    end

    if (axi_reset_request) begin
      if (write_busy || read_busy) begin
        if (write_busy && write_accept_time >= 0)
          model.register_settled(cycle);
        write_busy = 0;
        read_busy = 0;
        write_done = 1;
        read_done = 1;
        read_result = 32'hdead_beef;
      end
    end else if (!s_axil_aresetn) begin
      model.register_reset(axi_reset_time, cycle);
      axi_reset_edges = 0;
    end
    s_axil_aresetn = !axi_reset_request;

    if (write_address_delay > 0)
      write_address_delay--;
    if (write_data_delay > 0)
      write_data_delay--;
    s_axil_awvalid = write_busy && !write_address_done && write_address_delay == 0;
    s_axil_awaddr = 8'(write_address);
    s_axil_wvalid = write_busy && !write_data_done && write_data_delay == 0;
    s_axil_wdata = write_data;
    s_axil_wstrb = 4'(write_strobe);
    s_axil_bready = write_busy && write_address_done && write_data_done && !write_hold;
    s_axil_arvalid = read_busy && !read_address_done;
    s_axil_araddr = 8'(read_address);
    s_axil_rready = read_busy && read_address_done && !read_hold;
  endtask

  task automatic axi_sample();
    write_address_fire = s_axil_awvalid && s_axil_awready === 1'b1;
    write_data_fire = s_axil_wvalid && s_axil_wready === 1'b1;
    write_response_fire = s_axil_bready && s_axil_bvalid === 1'b1;
    read_address_fire = s_axil_arvalid && s_axil_arready === 1'b1;
    if (s_axil_arvalid && !read_address_fire)
      read_address_waits++;
    read_data_fire = s_axil_rready && s_axil_rvalid === 1'b1;
    read_capture = s_axil_rdata;
    if (write_response_fire && s_axil_bresp !== 2'b00)
      fail($sformatf("write to 0x%02h answered with bresp %b", write_address, s_axil_bresp));
    if (read_data_fire && s_axil_rresp !== 2'b00)
      fail($sformatf("read of 0x%02h answered with rresp %b", read_address, s_axil_rresp));

    if (reset_checks && !s_axil_aresetn && axi_reset_edges >= AXI_READY_FALL_EDGES
        && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1 || s_axil_arready === 1'b1))
      fail($sformatf("AXI4-Lite ready high at edge %0d of s_axil_aresetn (aw %b w %b ar %b)",
                     axi_reset_edges + 1, s_axil_awready, s_axil_wready, s_axil_arready));
    if (reset_checks && !s_axil_aresetn && axi_reset_edges >= 1 && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1))
      fail($sformatf("bvalid %b rvalid %b after an edge that sampled s_axil_aresetn low", s_axil_bvalid, s_axil_rvalid));
    if (reset_checks && s_axil_aresetn && !(write_busy && write_address_done && write_data_done) && s_axil_bvalid === 1'b1)
      fail("bvalid without a write in progress");
    if (reset_checks && s_axil_aresetn && !(read_busy && read_address_done) && s_axil_rvalid === 1'b1)
      fail("rvalid without a read in progress");
  endtask

  // While arr_ready is still low after a core reset, STATUS.ready reads 0,
  // and a read whose data is taken at the edge where arr_ready rose, or
  // later, reads 1.
  always @(tick) begin
    if (sweep_pending && read_busy && read_address == ADDRESS_STATUS
        && s_axil_rvalid === 1'b1 && s_axil_rdata[0] === 1'b1)
      fail($sformatf("STATUS.ready returned as 1 while arr_ready is still low, %0d cycles after the release",
                     cycle - core_release_time));
    if (core_ready_time >= 0 && core_reset_edges == 0 && read_busy && read_address == ADDRESS_STATUS
        && s_axil_rvalid === 1'b1 && !status_rvalid_previous && s_axil_rdata[0] !== 1'b1)
      fail($sformatf("STATUS.ready returned as 0 at edge %0d after the release, arr_ready rose at edge %0d",
                     cycle - core_release_time, core_ready_time - core_release_time));
    status_rvalid_previous = s_axil_rvalid === 1'b1;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic axi_write_start(int address, int data, int strobe = 4'hf, int address_delay = 0, int data_delay = 0);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_address_done = 0;
    write_data_done = 0;
    write_accept_time = -1;
    write_done = 0;
    write_busy = 1;
  endtask

  task automatic axi_write(int address, int data, int strobe = 4'hf, int address_delay = 0, int data_delay = 0);
    longint started;
    wait (!write_busy);
    axi_write_start(address, data, strobe, address_delay, data_delay);
    started = cycle;
    while (!write_done) begin
      @(tick);
      if (cycle - started > 400)
        abort($sformatf("write to 0x%02h got no response", address));
    end
  endtask

  task automatic axi_read_start(int address);
    read_address = address;
    read_address_done = 0;
    read_address_waits = 0;
    read_done = 0;
    read_busy = 1;
  endtask

  task automatic axi_read(int address, output int unsigned data);
    longint started;
    wait (!read_busy);
    axi_read_start(address);
    started = cycle;
    while (!read_done) begin
      @(tick);
      if (cycle - started > 400)
        abort($sformatf("read of 0x%02h got no response", address));
    end
    data = read_result;
  endtask

  // s_axil_aresetn low for exactly the given number of rising edges of s_axil_aclk
  task automatic axi_reset_pulse(int edges);
    axi_reset_request = 1;
    while (s_axil_aresetn !== 1'b0)
      @(tick);
    while (axi_reset_edges < edges - 1)
      @(tick);
    axi_reset_request = 0;
    while (s_axil_aresetn !== 1'b1)
      @(tick);
  endtask

  task automatic expect_register(int address, int unsigned expected, string what);
    int unsigned value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Common steps

  task automatic send(logic [47:0] word);
    arrival_queue.push_back(word);
  endtask

  task automatic drain_arrivals();
    longint started;
    started = cycle;
    while (arrival_queue.size() != 0) begin
      @(tick);
      if (cycle - started > 20000)
        abort("arrivals not accepted");
    end
  endtask

  task automatic quiet(int cycles);
    generate_mode = GENERATE_NONE;
    drain_arrivals();
    while (cycle - last_arrival_time < cycles || cycle - last_blocked_time < cycles
           || cycle - last_write_time < cycles)
      @(tick);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    core_reset_request = 1;
    axi_reset_request = 1;
    s_axil_aresetn = 1'b0;
    wait_cycles(16);
    core_reset_request = 0;
    aclk_rises = 0;
    while (aclk_rises < 10) begin
      @(tick);
      if (cycle > 400)
        abort("s_axil_aclk does not toggle after rst_n is released");
    end
    axi_reset_request = 0;
    while (!(core_ready_time >= 0)) begin
      @(tick);
      if (cycle > SWEEP_LIMIT + 200)
        abort("arr_ready never rose after power-up");
    end
    wait_cycles(8);
    ready_mode = READY_HIGH;
    reset_checks = 1;
  endtask

  task automatic check_counters(string what);
    int unsigned value;
    quiet(60);
    for (int address = ADDRESS_ERR_ID; address <= ADDRESS_GRANTS; address += 4)
      expect_register(address, model.register_value(address, 1, 0), what);
  endtask

  task automatic check_listed();
    int unsigned status;
    axi_read(ADDRESS_STATUS, status);
    if (status[0] !== 1'b1)
      fail("STATUS.ready reads 0 in a settled block");
    model.check_settled(int'(status[13:8]));
  endtask

  // Settled order with the window probe. Messages in the first places
  // whose remaining length is within the window already hold their whole
  // total and cannot answer the probe, so they are completed first.
  task automatic settle_and_check(string what, int step = 16);
    int ids [$];
    int kept;
    bit trimmed;
    int failures_before;
    failures_before = failures;
    quiet(SETTLE_CYCLES);
    check_listed();

    if (model.window + step <= 'hffff) begin
      model.sorted_active(ids);
      kept = 0;
      trimmed = 0;
      foreach (ids[i]) begin
        if (kept >= model.degree)
          break;
        if (model.remaining[ids[i]] <= model.window + step) begin
          send(later_packet(ids[i], model.remaining[ids[i]]));
          trimmed = 1;
        end else begin
          kept++;
        end
      end
      if (trimmed) begin
        quiet(SETTLE_CYCLES);
        check_listed();
      end

      model.probe_expect(model.window + step);
      probe_count = 0;
      probe_active = 1;
      axi_write(ADDRESS_WINDOW, model.window + step, 4'h3);
      wait_cycles(200);
      probe_active = 0;
      model.probe_finish();

      // the new window reaches the engine within 8 cycles of the response,
      // and each due message then takes at most the arrival latency
      if (probe_count != 0 && probe_last_time > last_write_time + 8 + LATENCY_LIMIT + probe_count)
        fail($sformatf("%s: last probe descriptor %0d cycles after the WINDOW response", what,
                       probe_last_time - last_write_time));
    end
    while (model.failures.size() != 0) begin
      fail(model.failures[0]);
      model.failures.delete(0);
    end
    $display("%s: settled at cycle %0d with %0d active, degree %0d, window %0d, %0d probe descriptors, %0d new failures",
             what, cycle, model.active_count, model.degree, model.window, probe_count, failures - failures_before);
  endtask

  task automatic set_degree(int value);
    axi_write(ADDRESS_CONTROL, value);
  endtask

  task automatic set_window(int value);
    axi_write(ADDRESS_WINDOW, value);
  endtask

  // Activate count messages on the given slices with remaining lengths in range
  task automatic fill(int count, int slice_mask, int low, int high, int bank = -1);
    for (int i = 0; i < count; i++) begin
      int id;
      int rest;
      id = free_id(slice_mask, bank);
      rest = random.range(low, high);
      send(first_packet(id, rest + 1000, 1000));
      drain_arrivals();
    end
  endtask

  task automatic complete(int id);
    send(later_packet(id, model.remaining[id]));
    drain_arrivals();
  endtask

  // Time from an arrival to the rank-0 descriptor of its message
  task automatic latency_probe(logic [47:0] word, int expected_offset);
    longint started;
    watch_id = int'(word[11:0]);
    watch_offset = expected_offset;
    watch_time = -1;
    send(word);
    drain_arrivals();
    started = last_arrival_time;
    while (watch_time < 0 && cycle - started < 200)
      @(tick);
    if (watch_time < 0) begin
      fail($sformatf("latency: no rank-0 descriptor for id %0d within 200 cycles", watch_id));
    end else begin
      if (watch_time - started > latency_largest)
        latency_largest = int'(watch_time - started);
      if (watch_time - started > LATENCY_LIMIT)
        fail($sformatf("latency: id %0d granted %0d cycles after its arrival", watch_id, watch_time - started));
    end
    watch_id = -1;
  endtask

  // Runs

  task automatic run_workload();
    longint start_time;
    longint start_count;
    longint stop_time;
    longint stop_count;
    int figure;
    set_degree(8);

    // a burst of 16 into an idle block goes in at one a cycle
    for (int i = 0; i < 16; i++)
      send(first_packet(free_id(0, -1), random.range(20000, 60000), 1000));
    drain_arrivals();
    if (arrival_times[arrival_times.size() - 1] - arrival_times[arrival_times.size() - 16] != 15)
      fail($sformatf("workload: a burst of 16 arrivals took %0d cycles",
                     arrival_times[arrival_times.size() - 1] - arrival_times[arrival_times.size() - 16] + 1));

    generate_mode = GENERATE_WORKLOAD;
    wait (arrival_count >= 400);
    start_time = last_arrival_time;
    start_count = arrival_count;
    wait (arrival_count >= 3400);
    stop_time = last_arrival_time;
    stop_count = arrival_count;
    figure = int'((100 * (stop_time - start_time) + (stop_count - start_count) / 2) / (stop_count - start_count));
    $display("FIGURE cycles_per_100_arrivals %0d", figure);
    if (figure > 200)
      fail($sformatf("workload: %0d cycles per 100 arrivals, above 200", figure));

    // the same rate with every arrival to one ID
    one_id = free_id(0, -1);
    send(first_packet(one_id, 65000, 100));
    stream_step = 0;
    generate_mode = GENERATE_ONE_ID;
    start_count = arrival_count + 20;
    wait (arrival_count >= start_count);
    start_time = last_arrival_time;
    wait (arrival_count >= start_count + 400);
    if (last_arrival_time - start_time > 800)
      fail($sformatf("workload: 400 arrivals to one ID took %0d cycles", last_arrival_time - start_time));
    generate_mode = GENERATE_WORKLOAD;
    wait (arrival_count >= start_count + 800);
    settle_and_check("workload");
    check_counters("workload");
  endtask

  task automatic run_latency();
    fill(120, 15, 20000, 60000);
    for (int round = 0; round < 24; round++) begin
      int id;
      int rest;
      int smallest;
      int kind;
      set_degree(1 + round % 8);
      quiet(150);
      smallest = model.remaining[smallest_active()];
      rest = random.range(100, smallest - 1);
      kind = round % 3;

      // a new message, one waiting in a slice, or a listed one
      if (kind == 0) begin
        int length;
        id = free_id(0, -1);
        length = rest + random.range(0, 2000);
        latency_probe(first_packet(id, length, length - rest),
                      (length - rest + model.window > length) ? length : length - rest + model.window);
      end else begin
        int ids [$];
        model.sorted_active(ids);
        id = (kind == 1) ? ids[40 + random.below(ids.size() - 41)] : ids[1 + random.below(20)];
        latency_probe(later_packet(id, model.remaining[id] - rest),
                      (model.total[id] - rest + model.window > model.total[id])
                        ? model.total[id] : model.total[id] - rest + model.window);
      end
      quiet(150);
      complete(id);
    end
    $display("FIGURE grant_latency_cycles %0d", latency_largest);
    settle_and_check("latency");

    // new messages whose remaining length is within a few bytes of the window
    set_degree(8);
    set_window(1000);
    for (int rest = 992; rest < 1008; rest++) begin
      int id;
      id = free_id(0, -1);
      quiet(150);
      latency_probe(first_packet(id, rest + 500, 500), (rest > 1000) ? 1500 : rest + 500);
      quiet(150);
      complete(id);
    end
    settle_and_check("latency, remaining near the window");
  endtask

  task automatic run_refill();
    longint start_time;
    int messages;
    int figure_hundredths;
    int shorts [$];
    int background [$];
    int completed;
    set_degree(8);
    set_window('hffff);
    fill(480, 15, 200, 2500);
    quiet(300);
    messages = model.active_count;
    start_time = cycle;
    answer_grants = 1;
    foreach (model.active_ids[i])
      if (model.granted[model.active_ids[i]] && model.grant_life[model.active_ids[i]] == model.life[model.active_ids[i]]) begin
        answered[model.active_ids[i]] = 1;
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
      end
    while (model.active_count != 0 && cycle - start_time < 20000)
      @(tick);
    if (model.active_count != 0)
      fail($sformatf("refill: %0d messages never granted", model.active_count));
    // The 32 messages listed at the start are never pulled.
    figure_hundredths = int'((100 * (last_arrival_time - start_time)) / (messages - 32));
    $display("FIGURE refill_cycles_per_message %0d.%02d", figure_hundredths / 100, figure_hundredths % 100);
    if (figure_hundredths > REFILL_LIMIT_HUNDREDTHS)
      fail($sformatf("refill: %0d.%02d cycles per message, above %0d", figure_hundredths / 100,
                     figure_hundredths % 100, REFILL_LIMIT_HUNDREDTHS / 100));
    answer_grants = 0;
    settle_and_check("refill");
    check_counters("refill");

    // the same while decreases of unlisted messages climb in the slices
    fill(480, 15, 200, 2500);
    foreach (model.active_ids[i])
      shorts.push_back(model.active_ids[i]);
    fill(64, 15, 30000, 50000);
    foreach (model.active_ids[i])
      if (model.remaining[model.active_ids[i]] >= 30000)
        background.push_back(model.active_ids[i]);
    quiet(300);
    start_time = cycle;
    answer_grants = 1;
    foreach (shorts[i])
      if (model.granted[shorts[i]] && model.grant_life[shorts[i]] == model.life[shorts[i]]) begin
        answered[shorts[i]] = 1;
        send(later_packet(shorts[i], model.remaining[shorts[i]]));
      end
    completed = 0;
    while (completed < 400 && cycle - start_time < 20000) begin
      @(tick);
      if (cycle % 3 == 0)
        send(later_packet(background[random.below(background.size())], 1));
      completed = 0;
      foreach (shorts[i])
        if (model.remaining[shorts[i]] == 0)
          completed++;
    end
    if (completed < 400)
      fail($sformatf("refill with decreases: only %0d of 400 messages completed", completed));
    figure_hundredths = int'((100 * (cycle - start_time)) / (400 - 32));
    $display("refill: %0d.%02d cycles per message with decreases climbing", figure_hundredths / 100,
             figure_hundredths % 100);
    if (figure_hundredths > REFILL_LIMIT_HUNDREDTHS)
      fail($sformatf("refill with decreases: %0d.%02d cycles per message, above %0d", figure_hundredths / 100,
                     figure_hundredths % 100, REFILL_LIMIT_HUNDREDTHS / 100));
    while (model.active_count != 0 && cycle - start_time < 30000)
      @(tick);
    answer_grants = 0;
    settle_and_check("refill, decreases");
    check_counters("refill, decreases");
  endtask

  task automatic run_core_reset();
    int unsigned value;
    int rises;
    int id;
    longint reset_start;
    set_degree(4);
    set_window('h1234);
    generate_mode = GENERATE_WORKLOAD;
    wait_cycles(800);
    ready_mode = READY_LOW;
    wait_cycles(60);

    // reset in mid-traffic, with descriptors waiting in the grant FIFO
    ready_mode = READY_HIGH;
    core_reset_request = 1;
    core_ready_time = -1;
    wait_cycles(1);
    aclk_rises = 0;
    reset_start = cycle;
    wait_cycles(1);
    generate_mode = GENERATE_NONE;
    id = free_id(0, -1);
    send(first_packet(id, 3000, 1000));
    wait_cycles(2);
    axi_read(ADDRESS_CONTROL, value);
    if (value !== 32'h4)
      fail($sformatf("core reset: CONTROL reads 0x%08h during rst_n, expected 0x4", value));
    axi_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("core reset: STATUS reads 0x%08h during rst_n", value));
    wait_cycles(12);
    rises = aclk_rises;
    if (rises < (cycle - reset_start) / 2)
      fail($sformatf("core reset: s_axil_aclk rose %0d times in %0d cycles of rst_n", rises, cycle - reset_start));

    // the arrival waits for the first cycle after the sweep
    core_reset_request = 0;
    wait_cycles(30);
    axi_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b0 && core_ready_time < 0)
      fail("core reset: STATUS.ready reads 1 during the sweep");
    expect_register(ADDRESS_WINDOW, 'h1234, "core reset");
    expect_register(ADDRESS_CONTROL, 'h4, "core reset");
    expect_register(ADDRESS_ARRIVALS, 0, "core reset, during the sweep");
    expect_register(ADDRESS_GRANTS, 0, "core reset, during the sweep");
    expect_register(ADDRESS_ERR_INACTIVE, 0, "core reset, during the sweep");
    expect_register(ADDRESS_ERR_OVERSIZE, 0, "core reset, during the sweep");
    watch_id = id;
    watch_offset = 3000;
    watch_time = -1;
    while (core_ready_time < 0 && cycle - core_release_time < SWEEP_LIMIT + 10)
      @(tick);
    axi_read(ADDRESS_STATUS, value);
    if (core_ready_time < 0)
      fail("core reset: the sweep never ended");
    else if (arrival_count == 0 || last_arrival_time != core_ready_time + 1)
      fail($sformatf("core reset: arrival waiting since the release transferred at cycle %0d, arr_ready rose at %0d",
                     last_arrival_time, core_ready_time));
    $display("core_reset: arr_ready rose %0d cycles after rst_n was released", core_ready_time - core_release_time);

    wait_cycles(60);
    if (watch_time < 0 || watch_time - (core_ready_time + 1) > LATENCY_LIMIT)
      fail($sformatf("core reset: first arrival after the sweep not granted within %0d cycles", LATENCY_LIMIT));
    watch_id = -1;
    expect_register(ADDRESS_STATUS, 32'h0000_0101, "core reset, after the sweep");
    generate_mode = GENERATE_WORKLOAD;
    wait_cycles(1500);
    settle_and_check("core_reset");
    check_counters("core_reset");
  endtask

  task automatic run_axi_reset();
    int unsigned value;
    longint released;
    int first_id;
    set_degree(8);
    set_window(100);
    fill(60, 15, 1000, 30000);
    generate_mode = GENERATE_WORKLOAD;
    wait_cycles(600);

    // a read left waiting, then the reset
    read_hold = 1;
    axi_read_start(ADDRESS_ID);
    wait_cycles(12);
    axi_reset_request = 1;
    wait_cycles(24);
    read_hold = 0;

    // a read in the first cycle after the release
    axi_reset_request = 0;
    while (s_axil_aresetn !== 1'b1)
      @(tick);
    released = cycle;
    axi_read(ADDRESS_CONTROL, value);
    if (read_address_waits != AXI_READY_RISE_EDGES - 1)
      fail($sformatf("AXI reset: a read presented after the release edge waited %0d cycles, expected %0d",
                     read_address_waits, AXI_READY_RISE_EDGES - 1));
    if (value !== 32'h1)
      fail($sformatf("AXI reset: CONTROL reads 0x%08h, expected 0x1", value));
    expect_register(ADDRESS_WINDOW, 'h2000, "AXI reset");
    axi_write(ADDRESS_WINDOW, 'h1800);
    expect_register(ADDRESS_WINDOW, 'h1800, "write after the AXI reset");
    wait_cycles(400);
    settle_and_check("axi_reset, in traffic");

    // at a settled point the restored settings give a grant by themselves
    set_degree(8);
    set_window(100);
    foreach (model.active_ids[i])
      if (model.remaining[model.active_ids[i]] <= 300)
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
    drain_arrivals();
    first_id = free_id(0, -1);
    send(first_packet(first_id, 40000 + model.remaining[smallest_active()] - 1,
                      40000));
    quiet(400);
    watch_id = first_id;
    watch_offset = model.current_offset(watch_id, 'h2000);
    watch_time = -1;
    axi_reset_request = 1;
    wait_cycles(12);
    axi_reset_request = 0;
    while (s_axil_aresetn !== 1'b1)
      @(tick);
    released = cycle;
    wait_cycles(80);
    if (watch_time < 0)
      fail($sformatf("AXI reset: no descriptor for id %0d after the window returned to 0x2000", first_id));
    else
      $display("axi_reset: rank-0 descriptor %0d cycles after the release", watch_time - released);
    watch_id = -1;

    // A response waits when a reset of one or two edges comes. BVALID and
    // RVALID are low from the first edge that samples the reset (AMBA AXI,
    // Reset), and the dropped transaction gets no response after it.
    for (int edges = 1; edges <= 2; edges++) begin
      read_hold = 1;
      axi_read_start(ADDRESS_ID);
      wait_cycles(12);
      axi_reset_pulse(edges);
      read_hold = 0;
      wait_cycles(12);
      write_hold = 1;
      axi_write_start(ADDRESS_WINDOW, 'h1234);
      wait_cycles(12);
      axi_reset_pulse(edges);
      write_hold = 0;
      wait_cycles(12);
      expect_register(ADDRESS_WINDOW, 'h2000, $sformatf("a write dropped by an AXI reset of %0d edges", edges));
    end
    settle_and_check("axi_reset");
    check_counters("axi_reset");
  endtask

  task automatic run_errors();
    int a;
    int b;
    int c;
    set_degree(8);
    fill(40, 15, 30000, 50000);
    quiet(100);

    // invalid IDs, in either kind of packet
    send(first_packet(4092, 1000, 100));
    send(later_packet(4095, 10));
    send(first_packet(4093, 10, 1000) | 48'h1 << 45);
    check_counters("ERR_ID");

    // later packets of inactive messages
    a = free_id(0, -1);
    send(later_packet(a, 10));
    b = free_id(0, -1);
    send(first_packet(b, 4000, 1000));
    drain_arrivals();
    send(later_packet(b, 3000));
    send(later_packet(b, 10));
    check_counters("ERR_INACTIVE");

    // first packet of an active message keeps its lengths
    a = free_id(0, -1);
    send(first_packet(a, 30000, 1000));
    send(first_packet(a, 20000, 100));
    send(first_packet(a, 200, 300));
    send(later_packet(a, 50));
    check_counters("ERR_ACTIVE");
    settle_and_check("errors, active");

    // oversize completes the message
    a = free_id(0, -1);
    send(first_packet(a, 6000, 5900));
    send(later_packet(a, 101));
    send(later_packet(a, 10));
    b = free_id(0, -1);
    send(first_packet(b, 100, 101));
    send(later_packet(b, 1));
    c = free_id(0, -1);
    send(first_packet(c, 500, 499));
    drain_arrivals();
    wait_cycles(60);
    send(later_packet(c, 2));
    send(first_packet(c, 700, 650));
    check_counters("ERR_OVERSIZE");

    // packets that change nothing or leave no trace
    a = free_id(0, -1);
    send(first_packet(a, 1200, 1200));
    send(later_packet(a, 5));
    b = free_id(0, -1);
    send(first_packet(b, 0, 0));
    send(later_packet(b, 0));
    c = free_id(0, -1);
    send(first_packet(c, 800, 790) | 48'h7 << 45);
    send(later_packet(c, 0));
    check_counters("no trace");
    settle_and_check("errors, directed");

    // every kind mixed into full-rate traffic
    generate_mode = GENERATE_WORKLOAD;
    for (int i = 0; i < 60; i++) begin
      wait_cycles(random.range(4, 30));
      case (i % 6)
        0: send(first_packet(4092 + random.below(4), random.range(100, 900), 50));
        1: begin
          a = free_id(0, -1);
          send(later_packet(a, 20));
        end
        2: send(first_packet(model.active_ids[random.below(model.active_ids.size())], 5000, 10));
        3: begin
          a = model.active_ids[random.below(model.active_ids.size())];
          send(later_packet(a, model.remaining[a] + random.range(1, 100)));
        end
        4: send(first_packet(free_id(0, -1), 300, 301));
        default: send(first_packet(free_id(0, -1), 400, 400));
      endcase
    end
    settle_and_check("errors, mixed");
    check_counters("errors, mixed");

    // ERR_OVERSIZE counted past 16,384
    a = free_id(0, -1);
    for (int burst = 0; burst < 5; burst++) begin
      for (int i = 0; i < 3300; i++)
        send(first_packet(a, 10, 11));
      drain_arrivals();
    end
    check_counters("ERR_OVERSIZE past 16,384");
  endtask

  // Arrivals back to back into an idle block, the first one on an edge of
  // the given parity counted from the release of rst_n
  task automatic arrival_burst(int parity);
    int first;
    int run;
    int expected;
    expected = (parity == 0) ? BURST_EVEN : BURST_ODD;
    while ((cycle + 1 - core_release_time) % 2 != parity)
      @(tick);
    first = arrival_times.size();
    for (int i = 0; i < expected + 8; i++)
      send(first_packet(free_id(0, -1), random.range(20000, 60000), 1000));
    drain_arrivals();
    run = 1;
    while (first + run < arrival_times.size() && arrival_times[first + run] == arrival_times[first] + run)
      run++;
    $display("backpressure: burst from idle at edge parity %0d, gnt_ready %b, %0d transfers in a row",
             parity, gnt_ready, run);
    if (run != expected)
      fail($sformatf("backpressure: a burst into an idle block took %0d transfers in a row, expected %0d",
                     run, expected));
  endtask

  task automatic run_backpressure();
    int streak_start;
    set_degree(8);
    set_window(1000);
    fill(60, 15, 6000, 40000);
    quiet(300);

    // window steps while the grant port is blocked
    ready_mode = READY_LOW;
    for (int step = 1; step <= 6; step++) begin
      set_window(1000 + 700 * step);
      wait_cycles(300);
    end
    if (grant_waiting != 1)
      fail("backpressure: no descriptor waiting at the port while gnt_ready is low");

    // a filled grant FIFO holds at least 9 descriptors
    ready_mode = READY_HIGH;
    streak_start = model.grants_seen;
    wait_cycles(10);
    if (model.grants_seen - streak_start < 9)
      fail($sformatf("backpressure: %0d descriptors in the 9 cycles after gnt_ready returned",
                     model.grants_seen - streak_start));
    settle_and_check("backpressure, window");

    // bursts into an idle block, at both slot phases, with the grant port
    // blocked and open
    for (int burst = 0; burst < 4; burst++) begin
      quiet(300);
      ready_mode = (burst < 2) ? READY_LOW : READY_HIGH;
      arrival_burst(burst % 2);
      ready_mode = READY_HIGH;
    end
    settle_and_check("backpressure, bursts");

    // traffic with the port blocked for long stretches
    generate_mode = GENERATE_WORKLOAD;
    for (int stretch = 0; stretch < 6; stretch++) begin
      ready_mode = READY_LOW;
      wait_cycles(random.range(200, 500));
      set_window(model.window + 300);
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      wait_cycles(random.range(100, 300));
      ready_mode = READY_HIGH;
      wait_cycles(20);
    end
    settle_and_check("backpressure, traffic");
    check_counters("backpressure");
  endtask

  task automatic run_config();
    int unsigned value;

    // register file
    expect_register(ADDRESS_ID, 32'h4753_4801, "ID");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL reset value");
    expect_register(ADDRESS_WINDOW, 32'h2000, "WINDOW reset value");
    set_degree(0);
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL write of 0");
    set_degree(9);
    expect_register(ADDRESS_CONTROL, 32'h8, "CONTROL write of 9");
    set_degree(32'hffff_fff3);
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL write of 0xfffffff3");
    axi_write(ADDRESS_CONTROL, 5, 4'he);
    expect_register(ADDRESS_CONTROL, 32'h3, "CONTROL write without its byte strobe");
    axi_write(ADDRESS_WINDOW, 32'h1234_5678, 4'h1);
    expect_register(ADDRESS_WINDOW, 32'h2078, "WINDOW low byte");
    axi_write(ADDRESS_WINDOW, 32'h1234_9a00, 4'h2);
    expect_register(ADDRESS_WINDOW, 32'h9a78, "WINDOW high byte");
    axi_write(ADDRESS_WINDOW, 32'h0000_4000, 4'hf, 3, 0);
    expect_register(ADDRESS_WINDOW, 32'h4000, "WINDOW, address after data");
    axi_write(ADDRESS_WINDOW, 32'h0000_3000, 4'hf, 0, 3);
    expect_register(ADDRESS_WINDOW, 32'h3000, "WINDOW, data after address");
    axi_write(ADDRESS_ID, 0);
    axi_write(ADDRESS_STATUS, 32'hffff_ffff);
    axi_write(ADDRESS_ERR_ID, 32'hffff_ffff);
    axi_write(ADDRESS_GRANTS, 32'hffff_ffff);
    expect_register(ADDRESS_ID, 32'h4753_4801, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after a write");
    expect_register(ADDRESS_ERR_ID, 0, "ERR_ID after a write");
    expect_register(ADDRESS_GRANTS, 0, "GRANTS after a write");
    axi_write('h28, 32'h5555_5555);
    axi_write('hfc, 32'h5555_5555);
    expect_register('h28, 0, "unmapped 0x28");
    expect_register('h40, 0, "unmapped 0x40");
    expect_register('hfc, 0, "unmapped 0xfc");

    // one read at a time, so arready stays low while a read waits for rready
    read_hold = 1;
    axi_read_start(ADDRESS_ID);
    wait_cycles(12);
    if (!read_address_done)
      fail("a read was not accepted while the register file was idle");
    else if (s_axil_arready === 1'b1)
      fail("arready high while a read waits for rready");
    read_hold = 0;
    while (!read_done)
      @(tick);
    if (read_result !== 32'h4753_4801)
      fail($sformatf("ID read after a held response returns 0x%08h", read_result));

    // a read and a write together
    fork
      axi_write(ADDRESS_WINDOW, 32'h2800);
      axi_read(ADDRESS_WINDOW, value);
    join
    if (value !== 32'h3000 && value !== 32'h2800)
      fail($sformatf("WINDOW read beside its write returns 0x%08h", value));
    expect_register(ADDRESS_WINDOW, 32'h2800, "WINDOW after the paired write");

    // degree 1 to 8 at a settled point
    set_degree(1);
    set_window(2000);
    fill(50, 15, 4000, 30000);
    quiet(300);
    set_degree(8);
    wait_cycles(8 + LATENCY_LIMIT + 8);
    axi_read(ADDRESS_STATUS, value);
    model.check_settled(int'(value[13:8]));
    settle_and_check("config, degree 1 to 8");

    // the same in traffic, then the window to 0 and back
    set_degree(1);
    generate_mode = GENERATE_WORKLOAD;
    wait_cycles(500);
    set_degree(8);
    wait_cycles(300);
    set_window(0);
    wait_cycles(400);
    set_window(2000);
    wait_cycles(300);
    set_degree(2);
    wait_cycles(300);
    settle_and_check("config, in traffic");
    set_window(0);
    quiet(300);
    set_window(3000);
    settle_and_check("config, window 0 and back");

    // small offsets, with entries moving up through the whole list
    begin
      int ids [$];
      foreach (model.active_ids[i])
        ids.push_back(model.active_ids[i]);
      foreach (ids[i])
        send(later_packet(ids[i], model.remaining[ids[i]]));
      quiet(200);
      set_degree(8);
      set_window(200);
      for (int i = 0; i < 40; i++)
        send(first_packet(free_id(0, -1), random.range(2000, 30000), 100));
      quiet(300);
      model.sorted_active(ids);
      for (int i = 0; i < 24; i++)
        complete(ids[i]);
      settle_and_check("config, small offsets");
    end
  endtask

  task automatic run_ownership();
    int waiting;
    int ids [$];
    int root;
    longint cleared;

    // a stream on slice 0 while a smaller message waits there
    set_degree(1);
    fill(40, 14, 20, 90);
    waiting = free_id(1, -1);
    send(first_packet(waiting, 1100, 1000));
    quiet(300);
    answer_grants = 1;
    foreach (model.active_ids[i])
      if (model.granted[model.active_ids[i]] && !answered[model.active_ids[i]]) begin
        answered[model.active_ids[i]] = 1;
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
      end
    generate_mode = GENERATE_SLICE_STREAM;
    cleared = -1;
    watch_id = waiting;
    watch_offset = 1;
    watch_time = -1;
    while (watch_time < 0 && cycle < 20000) begin
      @(tick);
      model.sorted_active(ids);
      if (cleared < 0 && ids.size() > 0 && ids[0] == waiting)
        cleared = cycle;
    end
    if (watch_time < 0 || cleared < 0)
      fail($sformatf("ownership: id %0d waiting in slice 0 never granted", waiting));
    else
      $display("ownership: waiting message granted %0d cycles after it became the smallest", watch_time - cleared);
    watch_id = -1;

    // the stream goes on, each grant answered, IDs used again
    wait_cycles(8000);
    answer_grants = 0;
    generate_mode = GENERATE_NONE;
    settle_and_check("ownership, slice stream");
    ids.delete();
    foreach (model.active_ids[i])
      ids.push_back(model.active_ids[i]);
    foreach (ids[i])
      if (model.remaining[ids[i]] != 0)
        send(later_packet(ids[i], model.remaining[ids[i]]));
    quiet(200);

    // a listed message completes while the decrease of a slice root climbs
    set_degree(8);
    set_window(100);
    fill(32, 15, 500, 950);
    fill(60, 15, 5000, 9000);
    root = free_id(2, -1);
    send(first_packet(root, 3000, 2000));
    quiet(300);
    send(later_packet(root, 40));
    send(later_packet(smallest_active(), model.remaining[smallest_active()]));
    quiet(400);
    model.sorted_active(ids);
    foreach (ids[i])
      if (model.remaining[ids[i]] < model.remaining[root])
        send(later_packet(ids[i], model.remaining[ids[i]]));
    drain_arrivals();
    settle_and_check("ownership, climbing root");
    if (!model.granted[root] || model.grant_remaining[root] != model.remaining[root])
      fail($sformatf("ownership: root id %0d last granted with remaining %0d, its remaining is %0d",
                     root, model.grant_remaining[root], model.remaining[root]));

    // A decrease that follows a pull's SET into slice 3 by a cycle or two.
    // The pulled and hidden messages share a level-9 pair, and the lowered
    // one sits in the sibling pair, so the decrease meets the pull's write
    // there. The hidden message must then reach the list ahead of the 40
    // larger ones waiting in the other slices.
    for (int gap = 0; gap < 3; gap++) begin
      int smalls [$];
      int pulled;
      int hidden;
      int lowered;
      pulled = 16 * gap + 3;
      hidden = pulled + 4;
      lowered = pulled + 8;
      ids.delete();
      foreach (model.active_ids[i])
        ids.push_back(model.active_ids[i]);
      foreach (ids[i])
        send(later_packet(ids[i], model.remaining[ids[i]]));
      quiet(200);
      for (int i = 0; i < 32; i++) begin
        smalls.push_back(free_id(7, -1));
        send(first_packet(smalls[i], random.range(1040, 1060), 1000));
      end
      send(first_packet(pulled, 1100, 1000));
      send(first_packet(hidden, 1201, 1000));
      send(first_packet(lowered, 7000, 1000));
      for (int i = 0; i < 40; i++)
        send(first_packet(free_id(7, -1), random.range(1300, 4000), 1000));
      quiet(300);
      send(later_packet(smalls[0], model.remaining[smalls[0]]));
      repeat (gap)
        send(first_packet(4092, 100, 10));
      send(later_packet(lowered, 2000));
      quiet(300);
      foreach (smalls[i])
        if (model.remaining[smalls[i]] != 0)
          send(later_packet(smalls[i], model.remaining[smalls[i]]));
      send(later_packet(pulled, model.remaining[pulled]));
      settle_and_check($sformatf("ownership, decrease beside a pull, gap %0d", gap));
    end
  endtask

  task automatic run_totals();
    int shorts [$];
    bit was_granted [4096];
    int missed;

    // shorts wait in slice 0 while first packets load total bank 0
    set_degree(8);
    fill(40, 1, 200, 400, 0);
    quiet(300);
    foreach (model.active_ids[i])
      shorts.push_back(model.active_ids[i]);
    generate_mode = GENERATE_TOTALS;
    stream_step = 0;
    while (arrival_count < 1000 + 40) begin
      @(tick);
      foreach (shorts[i])
        if (model.granted[shorts[i]])
          was_granted[shorts[i]] = 1;
    end
    missed = 0;
    foreach (shorts[i])
      if (!was_granted[shorts[i]])
        missed++;
    if (missed != 0)
      fail($sformatf("totals: %0d of %0d short messages completed without a descriptor", missed, shorts.size()));
    settle_and_check("totals, pending totals");

    // the same pattern kept up to overbook the bank
    generate_mode = GENERATE_TOTALS;
    begin
      longint start_time;
      longint start_count;
      start_count = arrival_count;
      wait (arrival_count > start_count);
      start_time = last_arrival_time;
      start_count = arrival_count;
      wait (arrival_count >= start_count + 1200);
      if (100 * (last_arrival_time - start_time) > 200 * (arrival_count - start_count) + 200)
        fail($sformatf("totals: %0d arrivals took %0d cycles", arrival_count - start_count,
                       last_arrival_time - start_time));
    end
    settle_and_check("totals, overbooking");

    // the same on total bank 1, with its own shorts waiting in slice 0
    fill(40, 1, 200, 400, 1);
    quiet(300);
    totals_bank = 1;
    stream_step = 0;
    generate_mode = GENERATE_TOTALS;
    begin
      longint start_count;
      start_count = arrival_count;
      wait (arrival_count >= start_count + 500);
    end
    settle_and_check("totals, bank 1");

    // Every message now passes through the granted places, so each total
    // written under load comes back in a descriptor. Answers wait a few
    // cycles at random, so that completions meet pulls at every phase.
    begin
      longint start_time;
      int messages;
      messages = model.active_count;
      start_time = cycle;
      answer_delay_max = 24;
      answer_grants = 1;
      foreach (model.active_ids[i])
        if (model.granted[model.active_ids[i]] && model.grant_life[model.active_ids[i]] == model.life[model.active_ids[i]]) begin
          answered[model.active_ids[i]] = 1;
          send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
        end
      while (model.active_count != 0 && cycle - start_time < 45000)
        @(tick);
      if (model.active_count != 0)
        fail($sformatf("totals: %0d of %0d messages never granted while the list drained", model.active_count, messages));
      else
        $display("totals: %0d messages drained in %0d cycles", messages, cycle - start_time);
      answer_grants = 0;
      answer_delay_max = 0;
    end
    settle_and_check("totals, read back");
    check_counters("totals");
  endtask

  task automatic run_order();
    int shorts [$];
    int long_id;
    int other_id;
    int message;
    int unsigned value;

    // a long new message while hundreds of shorter ones wait
    set_degree(8);
    set_window(4000);
    for (int i = 0; i < 32; i++)
      send(first_packet(free_id(1, -1), 1300, 1000));
    drain_arrivals();
    for (int i = 0; i < 460; i++)
      send(first_packet(free_id(1, -1), 2000, 1000));
    quiet(400);
    model.sorted_active(shorts);
    for (int i = 0; i < 32; i++)
      send(later_packet(shorts[i], 300));
    wait_cycles(60);
    long_id = free_id(2, -1);
    other_id = free_id(1, -1);
    send(first_packet(long_id, 60000, 1000));
    send(first_packet(other_id, 60000, 1000));
    drain_arrivals();
    answer_grants = 1;
    foreach (model.active_ids[i])
      if (model.granted[model.active_ids[i]] && !answered[model.active_ids[i]]
          && model.remaining[model.active_ids[i]] <= 1000) begin
        answered[model.active_ids[i]] = 1;
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
      end
    answered[long_id] = 1;
    answered[other_id] = 1;
    while (model.active_count > 2 && cycle < 30000)
      @(tick);
    answer_grants = 0;
    settle_and_check("order, long newcomer");
    complete(long_id);
    complete(other_id);

    // a message leaves the list and comes back
    set_degree(1);
    set_window(20000);
    message = free_id(0, -1);
    send(first_packet(message, 60000, 10000));
    quiet(200);
    for (int i = 0; i < 32; i++)
      send(first_packet(free_id(0, -1), 5000, 100));
    quiet(300);
    set_window(5000);
    answer_grants = 1;
    answered[message] = 1;
    foreach (model.active_ids[i])
      if (model.granted[model.active_ids[i]] && !answered[model.active_ids[i]]) begin
        answered[model.active_ids[i]] = 1;
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
      end
    while (model.active_count > 1 && cycle < 30000)
      @(tick);
    answer_grants = 0;
    quiet(200);
    if (model.grant_offset[message] != 15000)
      fail($sformatf("order: id %0d came back with offset %0d, expected 15000", message, model.grant_offset[message]));
    settle_and_check("order, offset falls");

    // and again with the window unchanged, so the offset repeats
    set_window(20000);
    quiet(100);
    for (int i = 0; i < 32; i++)
      send(first_packet(free_id(0, -1), 5000, 100));
    quiet(300);
    answer_grants = 1;
    answered[message] = 1;
    foreach (model.active_ids[i])
      if (model.granted[model.active_ids[i]] && !answered[model.active_ids[i]]) begin
        answered[model.active_ids[i]] = 1;
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
      end
    while (model.active_count > 1 && cycle < 40000)
      @(tick);
    answer_grants = 0;
    settle_and_check("order, offset repeats");

    // The list refills from a ladder of messages in slices 0 and 2. Around
    // each pull a message in slice 1 or 3 drops to just above the next rung,
    // so its key climbs while that rung shows at a root, and new messages
    // just above it follow in slice 0. With the lowered message still in its
    // slice, none of them may enter the list. Each new one is shorter than
    // the one before, so only the next rung can stand ahead of it.
    begin
      int ids [$];
      int ladder [$];
      int ladder_life [$];
      int lowered [$];
      foreach (model.active_ids[i])
        ids.push_back(model.active_ids[i]);
      foreach (ids[i])
        send(later_packet(ids[i], model.remaining[ids[i]]));
      quiet(200);
      set_degree(8);
      set_window('hffff);
      fill(32, 15, 100, 400);
      for (int k = 0; k < LADDER_RUNGS; k++) begin
        ladder.push_back(free_id((k % 2 == 0) ? 1 : 4, -1));
        send(first_packet(ladder[k], LADDER_BASE + LADDER_STEP * k + 1000, 1000));
      end
      for (int k = 0; k < LADDER_RUNGS / 2; k++) begin
        lowered.push_back(free_id((k % 2 == 0) ? 2 : 8, -1));
        send(first_packet(lowered[k], 62000, 1000));
      end
      quiet(300);
      foreach (ladder[k])
        ladder_life.push_back(model.life[ladder[k]]);
      answer_grants = 1;
      foreach (model.active_ids[i])
        if (model.granted[model.active_ids[i]] && !answered[model.active_ids[i]]) begin
          answered[model.active_ids[i]] = 1;
          send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
        end

      for (int k = 0; k + 2 < LADDER_RUNGS; k += 2) begin
        int rung;
        int low_id;
        int early;
        int shifts;
        longint started;
        longint seen;
        rung = ladder[k];
        started = cycle;
        while (!(model.granted[rung] && model.grant_life[rung] == ladder_life[k])
               && model.life[rung] == ladder_life[k] && cycle - started < 3000)
          @(tick);
        if (cycle - started >= 3000) begin
          fail($sformatf("order: rung %0d (id %0d) of the ladder never granted", k, rung));
          break;
        end
        if (model.life[rung] != ladder_life[k])
          continue;
        seen = model.grant_time[rung];
        early = random.range(LOWER_FROM, LOWER_TO);
        low_id = lowered[k / 2];

        // Completions of the next rung and of this round's messages wait, so
        // that none is still on its way to the engine when the new messages
        // are granted.
        answer_hold_until = seen + ANSWER_HOLD;

        // The group that a SET falls in follows the slice's SET count, so a
        // few 1-byte decreases in the same slice move the lowered one's slot.
        shifts = random.range(0, 5);
        for (int j = 1; j <= shifts && k / 2 + 2 * j < lowered.size(); j++)
          send(later_packet(lowered[k / 2 + 2 * j], 1));
        while (cycle < seen + early)
          @(tick);
        send(later_packet(low_id, model.remaining[low_id] - (LADDER_BASE + LADDER_STEP * (k + 1) + 80)));
        for (int n = 0; n < 4; n++) begin
          while (cycle < seen + FOLLOW_FROM + 3 * n)
            @(tick);
          send(first_packet(free_id(1, -1), LADDER_BASE + LADDER_STEP * (k + 1) + 360 - 80 * n + 1000, 1000));
        end
      end
      begin
        longint started;
        started = cycle;
        while (model.active_count != 0 && cycle - started < 20000)
          @(tick);
        if (model.active_count != 0)
          fail($sformatf("order: %0d messages of the ladder run never granted", model.active_count));
      end
      answer_grants = 0;
      answer_hold_until = 0;
      settle_and_check("order, decreases climbing");
    end
  endtask

  // STATUS.ready around the end of the sweep. Reads follow each other from
  // the release on, each reset starting them one cycle later, so that the
  // last read before arr_ready rises meets every phase of s_axil_aclk.
  task automatic status_at_sweep_end(int lead);
    int unsigned value;
    int reads_after;
    quiet(100);
    core_ready_time = -1;
    core_reset_request = 1;
    wait_cycles(12);
    core_reset_request = 0;
    while (!sweep_pending)
      @(tick);
    wait_cycles(200 + lead);
    reads_after = 0;
    while (reads_after < 2 && cycle - core_release_time < SWEEP_LIMIT + 50) begin
      axi_read(ADDRESS_STATUS, value);
      if (core_ready_time >= 0)
        reads_after++;
    end
    if (core_ready_time < 0)
      fail($sformatf("corners: arr_ready never rose after the release at cycle %0d", core_release_time));
    else if (value[0] !== 1'b1)
      fail($sformatf("corners: STATUS reads 0x%08h after arr_ready rose", value));
  endtask

  // IDs of one total word: id[11:4] is the word, id[3] the bank, id[2:0] the lane
  function automatic int word_id(int word, int bank, int lane);
    return (word << 4) | (bank << 3) | lane;
  endfunction

  // Every listed message and every grant answered until none is active
  task automatic drain_by_grants(string what, int limit);
    longint start_time;
    int messages;
    messages = model.active_count;
    start_time = cycle;
    answer_grants = 1;
    foreach (model.active_ids[i])
      if (model.granted[model.active_ids[i]] && model.grant_life[model.active_ids[i]] == model.life[model.active_ids[i]]) begin
        answered[model.active_ids[i]] = 1;
        send(later_packet(model.active_ids[i], model.remaining[model.active_ids[i]]));
      end
    while (model.active_count != 0 && cycle - start_time < limit)
      @(tick);
    if (model.active_count != 0)
      fail($sformatf("%s: %0d of %0d messages never granted", what, model.active_count, messages));
    answer_grants = 0;
  endtask

  task automatic run_corners();
    int words [$];
    int ids [$];

    // STATUS.ready against arr_ready at the end of the sweep
    for (int lead = 0; lead < 8; lead++)
      status_at_sweep_end(lead);

    // First packets into a few shared total words of one bank, each word
    // beside the one that differs in address bit 1, while completions of
    // listed messages start pulls that take the bank's free cycles, so that
    // the write buffer holds more than one word. Every eighth message also
    // gets a later packet at once that brings it into the list. A window of
    // 0xffff puts the total itself in every descriptor, and every message
    // passes through the granted places before the next bank.
    set_degree(8);
    set_window('hffff);
    for (int bank = 0; bank < 2; bank++) begin
      int shorts [$];
      words.delete();
      ids.delete();
      while (words.size() < 4) begin
        int word;
        word = 4 * random.below(63) + random.below(2);
        if (!(word inside {words}))
          words.push_back(word);
      end
      for (int lane = 0; lane < 8; lane++)
        foreach (words[w])
          for (int bit_one = 0; bit_one < 2; bit_one++) begin
            ids.push_back(word_id(words[w] | (bit_one << 1), bank, lane));
            reserved[ids[ids.size() - 1]] = 1;
          end
      fill(48, 15, 200, 400, bank);
      quiet(200);
      model.sorted_active(shorts);

      foreach (ids[i]) begin
        int length;
        length = random.range(5000, 20000);
        send(first_packet(ids[i], length, 1000));
        if (i % 8 == 7)
          send(later_packet(ids[i], length - 1000 - random.range(20, 150)));
        if (i % 4 == 3)
          send(later_packet(shorts[i / 4], model.remaining[shorts[i / 4]]));
      end
      drain_arrivals();
      quiet(200);

      drain_by_grants($sformatf("corners, shared words of bank %0d", bank), 20000);
      settle_and_check($sformatf("corners, shared words of bank %0d", bank));
      foreach (ids[i])
        reserved[ids[i]] = 0;
    end

    bank_room_stream();
  endtask

  // Pulls on total bank 0 during a long stream of first packets to that
  // bank, with every word of the stream different so that no write merges.
  // The list is full of short messages whose completions come first, while
  // five messages on total bank 1 are pulled and hold the others back. The
  // first bank-0 pull then delays one buffered write and the second a
  // second one, so the third short message on bank 0 must wait in its slice
  // until the stream ends, although the list has room.
  task automatic bank_room_stream();
    int shorts [$];
    int holds [$];
    int longs [$];
    int waiting [$];
    int granted;
    longint stream_end;
    int ids [$];

    foreach (model.active_ids[i])
      ids.push_back(model.active_ids[i]);
    foreach (ids[i])
      send(later_packet(ids[i], model.remaining[ids[i]]));
    quiet(200);
    set_degree(8);
    set_window('hffff);

    for (int i = 0; i < 32; i++) begin
      shorts.push_back(free_id(0, -1));
      send(first_packet(shorts[i], 1100 + i, 1000));
    end
    for (int i = 0; i < 5; i++) begin
      holds.push_back(free_id(4, 1));
      send(first_packet(holds[i], 1500 + 10 * i, 1000));
    end
    waiting.push_back(free_id(4, 0));
    send(first_packet(waiting[0], 2000, 1000));
    waiting.push_back(free_id(2, 0));
    send(first_packet(waiting[1], 3000, 1000));
    waiting.push_back(free_id(1, 0));
    send(first_packet(waiting[2], 3500, 1000));
    quiet(300);

    for (int word = 0; word < 256 && longs.size() < ROOM_STREAM; word++)
      for (int lane = 3; lane < 8; lane += 4)
        if (id_fits(word_id(word, 0, lane), 8, 0)) begin
          longs.push_back(word_id(word, 0, lane));
          reserved[word_id(word, 0, lane)] = 1;
          break;
        end
    foreach (shorts[i])
      send(later_packet(shorts[i], model.remaining[shorts[i]]));
    foreach (longs[i])
      send(first_packet(longs[i], random.range(40000, 60000), 1000));
    drain_arrivals();
    stream_end = last_arrival_time;

    granted = 0;
    foreach (waiting[i])
      if (model.granted[waiting[i]] && model.grant_life[waiting[i]] == model.life[waiting[i]]
          && model.grant_time[waiting[i]] <= stream_end)
        granted++;
    if (granted != 2)
      fail($sformatf("corners: %0d of the 3 waiting bank-0 messages granted during the first-packet stream, expected 2",
                     granted));
    settle_and_check("corners, bank room in a stream");
  endtask

  // Main

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(longint'(seed) + 1000 * longint'(test_name.len()));
    cycle = 0;
    failures = 0;
    arrival_fire = 0;
    generate_mode = GENERATE_NONE;
    arrival_count = 0;
    last_arrival_time = 0;
    ready_mode = READY_LOW;
    ready_percent = 100;
    reset_checks = 0;
    read_address_waits = 0;
    axi_edge = 0;
    grant_fire = 0;
    grant_word = 0;
    grant_waiting = 0;
    grant_waiting_word = 0;
    last_blocked_time = 0;
    last_write_time = 0;
    probe_active = 0;
    probe_count = 0;
    answer_grants = 0;
    answer_delay_max = 0;
    answer_hold_until = 0;
    totals_bank = 0;
    foreach (answered[id]) begin
      answered[id] = 0;
      reserved[id] = 0;
    end
    watch_id = -1;
    watch_offset = 0;
    watch_time = -1;
    core_reset_request = 1;
    core_reset_edges = 0;
    core_release_time = 0;
    core_ready_time = -1;
    sweep_pending = 0;
    aclk_rises = 0;
    aclk_previous = 1'b0;
    aclk_rose = 0;
    status_rvalid_previous = 0;
    axi_reset_request = 1;
    axi_reset_edges = 0;
    axi_reset_time = 0;
    write_busy = 0;
    write_address_done = 0;
    write_data_done = 0;
    write_address_fire = 0;
    write_data_fire = 0;
    write_response_fire = 0;
    write_address_delay = 0;
    write_data_delay = 0;
    write_done = 0;
    read_busy = 0;
    read_address_done = 0;
    read_address_fire = 0;
    read_data_fire = 0;
    read_hold = 0;
    write_hold = 0;
    read_done = 0;
    stream_step = 0;
    latency_largest = 0;
    rst_n = 1'b0;
    arr_valid = 1'b0;
    arr_data = 48'd0;
    gnt_ready = 1'b0;
    s_axil_aresetn = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 8'd0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'd0;
    s_axil_wstrb = 4'd0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'd0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 27'd0;

    power_up();
    $display("%s: seed %0d, clk period %0.3f ns, ready at cycle %0d", test_name, seed, period_ns, core_ready_time);
    expect_register(ADDRESS_STATUS, 32'h1, "STATUS after power-up");

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "refill":       run_refill();
      "core_reset":   run_core_reset();
      "axi_reset":    run_axi_reset();
      "errors":       run_errors();
      "backpressure": run_backpressure();
      "config":       run_config();
      "ownership":    run_ownership();
      "totals":       run_totals();
      "order":        run_order();
      "corners":      run_corners();
      default:        abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// Length banks and the arrival read-modify-write
//
// Banks 0 and 1 hold remaining lengths and banks 2 and 3 totals, eight 16-bit
// lanes a word, bank chosen by id[3]. An arrival reads in the first cycle of
// its slot, picks its lane in the second and computes the new remaining length
// in the third, and the remaining word is written back in the fourth (the next
// arrival's second cycle), so that arrival takes the word from the write
// register when it names the same word. First-packet total writes wait in a
// small buffer per total bank, behind the total reads of pulled messages.
module gsch_engine_banks (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        phase,
  output reg         sweep_done,

  input  wire        enable,
  input  wire        head_valid,
  input  wire [44:0] head_data,
  output wire        take,

  output wire        op_valid,
  output wire [11:0] op_id,
  output wire [15:0] op_remaining,
  output wire [15:0] op_key,
  output wire [15:0] op_total,
  output wire        op_from_slice,

  output wire        err_id,
  output wire        err_inactive,
  output wire        err_active,
  output wire        err_oversize,

  input  wire        read_request,
  input  wire [11:0] read_id,
  output reg         fill_valid,
  output reg  [11:0] fill_id,
  output reg  [15:0] fill_total,
  output wire [1:0]  total_room
);

  // Clearing sweep
  reg [7:0] sweep_address;

  always @(posedge clk) begin
    if (reset) begin
      sweep_address <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255)
        sweep_done <= 1'b1;
    end
  end

  // Slot start
  wire [11:0] head_id = head_data[11:0];
  wire [7:0]  head_address = head_id[11:4];

  assign take = !phase && enable && sweep_done && head_valid;

  // Stage 1 registers
  reg        s1_valid;
  reg [44:0] s1_data;

  always @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= take;
  end

  always @(posedge clk) begin
    s1_data <= head_data;
  end

  wire [11:0] s1_id = s1_data[11:0];
  wire [15:0] s1_length = s1_data[43:28];

  // Remaining write register
  reg         w_valid;
  reg         w_bank;
  reg [7:0]   w_address;
  reg [127:0] w_word;

  // Pull read queues and buffered total writes
  wire [127:0] bank_read [0:3];
  reg  [7:0]   total_read_address [0:1];
  wire         total_hit [0:1];
  wire [127:0] total_hit_word [0:1];
  wire [127:0] total_word [0:1];

  reg  [11:0]  queue_id [0:1][0:1];
  reg  [1:0]   queue_count [0:1];
  wire         wbuf_drain_valid [0:1];
  wire [7:0]   wbuf_drain_address [0:1];
  wire [127:0] wbuf_drain_word [0:1];
  wire [2:0]   wbuf_count [0:1];

  wire [1:0] arrival_read;
  wire [1:0] serve_read;
  wire [1:0] serve_drain;

  // Remaining banks
  genvar b;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_remaining
      wire read = take && (head_id[3] == b);
      wire write = phase && w_valid && (w_bank == b);

      gsch_ram256x128 u_bank (
        .clk          (clk),
        .enable       (!sweep_done || read || write),
        .write_enable (!sweep_done || write),
        .address      (!sweep_done ? sweep_address : (phase ? w_address : head_address)),
        .write_data   (sweep_done ? w_word : 128'd0),
        .read_data    (bank_read[b])
      );
    end
  endgenerate

  // Total banks
  // A pulled message's total is read in any cycle that the arrival leaves
  // free. Only one such read is taken a cycle, since there is one fill port.
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_total
      wire [7:0] queue_address = queue_id[b][0][11:4];
      wire       free = sweep_done && !arrival_read[b];

      assign arrival_read[b] = take && (head_id[3] == b);
      if (b == 0) begin : g_first
        assign serve_read[b] = free && (queue_count[b] != 2'd0);
      end else begin : g_second
        assign serve_read[b] = free && (queue_count[b] != 2'd0) && !serve_read[0];
      end
      assign serve_drain[b] = free && !serve_read[b] && wbuf_drain_valid[b];

      gsch_ram256x128 u_bank (
        .clk          (clk),
        .enable       (!sweep_done || arrival_read[b] || serve_read[b] || serve_drain[b]),
        .write_enable (!sweep_done || serve_drain[b]),
        .address      (!sweep_done ? sweep_address
                       : arrival_read[b] ? head_address
                       : serve_read[b] ? queue_address
                       : wbuf_drain_address[b]),
        .write_data   (sweep_done ? wbuf_drain_word[b] : 128'd0),
        .read_data    (bank_read[2 + b])
      );

      always @(posedge clk) begin
        total_read_address[b] <= arrival_read[b] ? head_address : queue_address;
      end

      assign total_word[b] = total_hit[b] ? total_hit_word[b] : bank_read[2 + b];
    end
  endgenerate

  // Stage 1: lane select with forwarding
  wire         s1_forward = w_valid && (w_bank == s1_id[3]) && (w_address == s1_id[11:4]);
  wire [127:0] s1_remaining_word = s1_forward ? w_word : bank_read[{1'b0, s1_id[3]}];
  wire [127:0] s1_total_word = total_word[s1_id[3]];
  wire [15:0]  s1_old_remaining = s1_remaining_word[s1_id[2:0] * 16 +: 16];
  wire [15:0]  s1_old_total = s1_total_word[s1_id[2:0] * 16 +: 16];

  reg [127:0] s1_total_merged;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (s1_id[2:0] == lane[2:0])
        s1_total_merged[lane * 16 +: 16] = s1_length;
      else
        s1_total_merged[lane * 16 +: 16] = s1_total_word[lane * 16 +: 16];
    end
  end

  // Stage 2 registers
  reg         s2_valid;
  reg [44:0]  s2_data;
  reg [15:0]  s2_old_remaining;
  reg [15:0]  s2_old_total;
  reg [127:0] s2_remaining_word;
  reg [127:0] s2_total_word;

  always @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always @(posedge clk) begin
    s2_data <= s1_data;
    s2_old_remaining <= s1_old_remaining;
    s2_old_total <= s1_old_total;
    s2_remaining_word <= s1_remaining_word;
    s2_total_word <= s1_total_merged;
  end

  // Stage 2: new remaining length and errors
  wire [11:0] s2_id = s2_data[11:0];
  wire [15:0] s2_size = s2_data[27:12];
  wire [15:0] s2_length = s2_data[43:28];
  wire        s2_first = s2_data[44];

  wire        id_bad = (s2_id[11:2] == 10'h3FF);
  wire        active = (s2_old_remaining != 16'd0);
  wire [15:0] minuend = s2_first ? s2_length : s2_old_remaining;
  wire [16:0] difference = {1'b0, minuend} - {1'b0, s2_size};
  wire [15:0] difference_less_one = minuend + ~s2_size;
  wire        oversize = difference[16];
  wire [15:0] new_remaining = oversize ? 16'd0 : difference[15:0];
  wire        accepted = s2_valid && !id_bad && (s2_first ? !active : active);
  wire        changed = s2_first ? (new_remaining != 16'd0) : (s2_size != 16'd0);
  wire        remaining_write = accepted && changed;

  assign err_id = s2_valid && id_bad;
  assign err_active = s2_valid && !id_bad && s2_first && active;
  assign err_inactive = s2_valid && !id_bad && !s2_first && !active;
  assign err_oversize = accepted && oversize;

  assign op_valid = remaining_write;
  assign op_id = s2_id;
  assign op_remaining = new_remaining;
  assign op_key = oversize ? 16'hFFFF : difference_less_one;
  assign op_total = s2_first ? s2_length : s2_old_total;
  assign op_from_slice = !s2_first;

  reg [127:0] s2_remaining_merged;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (s2_id[2:0] == lane[2:0])
        s2_remaining_merged[lane * 16 +: 16] = new_remaining;
      else
        s2_remaining_merged[lane * 16 +: 16] = s2_remaining_word[lane * 16 +: 16];
    end
  end

  always @(posedge clk) begin
    if (reset)
      w_valid <= 1'b0;
    else
      w_valid <= !phase && remaining_write;
  end

  always @(posedge clk) begin
    w_bank <= s2_id[3];
    w_address <= s2_id[11:4];
    w_word <= s2_remaining_merged;
  end

  // Total write buffers
  wire total_add = remaining_write && s2_first;

  generate
    for (b = 0; b < 2; b = b + 1) begin : g_wbuf
      gsch_engine_wbuf u_wbuf (
        .clk            (clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .lookup_address (total_read_address[b]),
        .lookup_hit     (total_hit[b]),
        .lookup_word    (total_hit_word[b]),
        .add_valid      (total_add && (s2_id[3] == b)),
        .add_address    (s2_id[11:4]),
        .add_word       (s2_total_word),
        .drain          (serve_drain[b]),
        .drain_valid    (wbuf_drain_valid[b]),
        .drain_address  (wbuf_drain_address[b]),
        .drain_word     (wbuf_drain_word[b]),
        .count          (wbuf_count[b])
      );

      // Read queue of two
      wire push = read_request && (read_id[3] == b);
      wire pop = serve_read[b];

      always @(posedge clk) begin
        if (reset)
          queue_count[b] <= 2'd0;
        else
          queue_count[b] <= queue_count[b] + {1'b0, push} - {1'b0, pop};
      end

      always @(posedge clk) begin
        if (pop)
          queue_id[b][0] <= (queue_count[b] == 2'd2) ? queue_id[b][1] : read_id;
        else if (push && (queue_count[b] == 2'd0))
          queue_id[b][0] <= read_id;
        if (push)
          queue_id[b][1] <= read_id;
      end

      // A pull is started only while this sum leaves room for the write that
      // its read may delay and for one arrival in flight.
      assign total_room[b] = ({1'b0, wbuf_count[b]} + {2'b00, queue_count[b]}) <= 4'd1;
    end
  endgenerate

  // Fill of a pulled message's total
  reg        fill_read;
  reg        fill_bank;
  reg [11:0] fill_read_id;

  always @(posedge clk) begin
    if (reset)
      fill_read <= 1'b0;
    else
      fill_read <= serve_read[0] || serve_read[1];
  end

  always @(posedge clk) begin
    fill_bank <= !serve_read[0];
    fill_read_id <= serve_read[0] ? queue_id[0][0] : queue_id[1][0];
  end

  wire [127:0] fill_word = total_word[fill_bank];

  always @(posedge clk) begin
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= fill_read;
  end

  always @(posedge clk) begin
    fill_id <= fill_read_id;
    fill_total <= fill_word[fill_read_id[2:0] * 16 +: 16];
  end

endmodule

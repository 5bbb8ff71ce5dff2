// Sorted list of the 32 smallest messages
//
// Every operation, an arrival's decision or a pull from a slice root, takes two
// cycles. In the first its key is compared with every entry, and the result
// bits are stored beside the entries and move with them when the operation
// ahead is applied. In the second the operation reads only those bits, so the
// insert position, the entry's own position and the decision come without a
// 32-way compare. Arrivals go through the first stage in odd cycles and pulls
// in even ones.
module gsch_engine_list (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         phase,

  input  wire         arrival_valid,
  input  wire [11:0]  arrival_id,
  input  wire [15:0]  arrival_remaining,
  input  wire [15:0]  arrival_key,
  input  wire [15:0]  arrival_total,
  input  wire         arrival_from_slice,

  input  wire         pull_valid,
  input  wire [11:0]  pull_id,
  input  wire [15:0]  pull_key,
  input  wire [15:0]  pull_remaining,

  input  wire [63:0]  root_keys,
  input  wire [255:0] group_mins,
  input  wire [15:0]  group_valid,
  input  wire [3:0]   queue_low,
  input  wire [1:0]   total_room,
  input  wire [15:0]  window,

  input  wire         fill_valid,
  input  wire [11:0]  fill_id,
  input  wire [15:0]  fill_total,

  input  wire [7:0]   commit,
  input  wire [15:0]  commit_offset,

  output wire         own_valid,
  output wire [11:0]  own_id,
  output wire [15:0]  own_key,
  output wire         own_lowers,
  output wire [15:0]  own_key_raw,
  output wire         back_valid,
  output wire [11:0]  back_id,
  output wire [15:0]  back_key,
  output wire         read_request,
  output wire [11:0]  read_id,

  output wire [8:0]   head_valid,
  output wire [107:0] head_id,
  output wire [143:0] head_remaining,
  output wire [143:0] head_total,
  output wire [8:0]   head_pending,
  output wire [143:0] head_last_sent,
  output wire [8:0]   head_new,
  output wire [8:0]   head_prev,
  output wire [8:0]   head_next,
  output wire [8:0]   head_touch,
  output wire         new_due,
  output wire [15:0]  new_offset,
  output wire         new_last,
  output reg  [5:0]   count
);

  // Entries
  wire        valid     [0:31];
  wire [11:0] id        [0:31];
  wire [15:0] remaining [0:31];
  wire [15:0] total     [0:31];
  wire        pending   [0:31];
  wire [15:0] last_sent [0:31];

  // Compare results of the operation in the second stage
  reg  [31:0] less_equal;
  reg  [31:0] match;

  // First stage registers
  reg         p_valid;
  reg         p_pull;
  reg  [11:0] p_id;
  reg  [15:0] p_remaining;
  reg  [15:0] p_key;
  reg  [15:0] p_total;
  reg         p_from_slice;

  always @(posedge clk) begin
    if (reset)
      p_valid <= 1'b0;
    else
      p_valid <= phase ? pull_valid : arrival_valid;
  end

  always @(posedge clk) begin
    p_pull <= phase;
    p_id <= phase ? pull_id : arrival_id;
    p_remaining <= phase ? pull_remaining : arrival_remaining;
    p_key <= phase ? pull_key : arrival_key;
    p_total <= phase ? 16'd0 : arrival_total;
    p_from_slice <= phase ? 1'b1 : arrival_from_slice;
  end

  // Second stage registers
  reg         x_valid;
  reg         x_pull;
  reg  [11:0] x_id;
  reg  [15:0] x_remaining;
  reg  [15:0] x_key;
  reg  [15:0] x_total;
  reg         x_from_slice;
  reg         x_floor_ok;
  reg         x_due;
  reg  [15:0] x_offset;
  reg         x_last;

  // Second stage decision
  wire x_arrival = x_valid && !x_pull;
  wire member = |match;
  wire full = valid[31];
  wire fits = !full || !less_equal[31];

  wire do_remove = x_arrival && member && (x_remaining == 16'd0);
  wire do_move = x_arrival && member && (x_remaining != 16'd0);
  wire arrival_enter = x_arrival && !member && (x_remaining != 16'd0) && x_floor_ok && fits;
  wire pull_enter = x_valid && x_pull && x_floor_ok && fits;
  wire do_insert = arrival_enter || pull_enter;

  // Slice operations
  assign own_valid = pull_enter || (x_arrival && !member && !(arrival_enter && !x_from_slice));
  assign own_id = x_id;
  assign own_key = do_insert ? 16'hFFFF : x_key;
  assign own_lowers = !do_insert;
  assign own_key_raw = x_key;
  assign back_valid = do_insert && full;
  assign back_id = id[31];
  assign back_key = remaining[31] - 16'd1;
  assign read_request = pull_enter;
  assign read_id = x_id;

  // Position decode
  reg [31:0] at_or_above_own;
  reg [31:0] at_or_below_own;
  integer k;

  always @(*) begin
    at_or_above_own[31] = match[31];
    for (k = 30; k >= 0; k = k - 1)
      at_or_above_own[k] = at_or_above_own[k + 1] | match[k];
    at_or_below_own[0] = match[0];
    for (k = 1; k < 32; k = k + 1)
      at_or_below_own[k] = at_or_below_own[k - 1] | match[k];
  end

  wire [31:0] above_le = {less_equal[30:0], 1'b1};
  wire [31:0] at_insert = above_le & ~less_equal;
  wire [31:0] select_new = {32{do_insert || do_move}} & at_insert;
  wire [31:0] select_prev = ({32{do_insert}} & ~above_le)
                          | ({32{do_move}} & ~above_le & at_or_above_own);
  wire [31:0] select_next = {32{do_remove}} & at_or_below_own;

  // Fills and grant commits act before the shift
  wire [31:0] fill_hit;
  wire [15:0] total_mod     [0:31];
  wire        pending_mod   [0:31];
  wire [15:0] last_sent_mod [0:31];

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_mod
      assign fill_hit[i] = fill_valid && valid[i] && pending[i] && (id[i] == fill_id);
      assign total_mod[i] = fill_hit[i] ? fill_total : total[i];
      assign pending_mod[i] = pending[i] && !fill_hit[i];
      if (i < 8) begin : g_commit
        assign last_sent_mod[i] = commit[i] ? commit_offset : last_sent[i];
      end else begin : g_plain
        assign last_sent_mod[i] = last_sent[i];
      end
    end
  endgenerate

  // Fields of the entry that moves
  reg [15:0] own_total;
  reg        own_pending;
  reg [15:0] own_last_sent;

  always @(*) begin
    own_total = 16'd0;
    own_pending = 1'b0;
    own_last_sent = 16'd0;
    for (k = 0; k < 32; k = k + 1) begin
      own_total = own_total | ({16{match[k]}} & total_mod[k]);
      own_pending = own_pending | (match[k] & pending_mod[k]);
      own_last_sent = own_last_sent | ({16{match[k]}} & last_sent_mod[k]);
    end
  end

  // An arrival always brings the total, so a moved entry is never left pending.
  wire [15:0] new_total = (do_move && !own_pending) ? own_total : x_total;
  wire        new_pending = do_insert && x_pull;
  wire [15:0] new_last_sent = do_move ? own_last_sent : 16'd0;

  // First stage compares
  wire [31:0] compare_le;
  wire [31:0] compare_match;
  wire        compare_new_le = (x_remaining <= p_remaining);
  wire        compare_new_match = (x_id == p_id);

  generate
    for (i = 0; i < 32; i = i + 1) begin : g_compare
      assign compare_le[i] = valid[i] && (remaining[i] <= p_remaining);
      assign compare_match[i] = valid[i] && (id[i] == p_id);
    end
  endgenerate

  // Compare results follow the entries
  wire [31:0] compare_le_up = {1'b0, compare_le[31:1]};
  wire [31:0] compare_le_down = {compare_le[30:0], 1'b0};
  wire [31:0] compare_match_up = {1'b0, compare_match[31:1]};
  wire [31:0] compare_match_down = {compare_match[30:0], 1'b0};
  wire [31:0] hold = ~(select_new | select_prev | select_next);

  always @(posedge clk) begin
    less_equal <= (select_new & {32{compare_new_le}})
                | (select_prev & compare_le_down)
                | (select_next & compare_le_up)
                | (hold & compare_le);
    match <= (select_new & {32{compare_new_match}})
           | (select_prev & compare_match_down)
           | (select_next & compare_match_up)
           | (hold & compare_match);
  end

  // Floor: the key must not be above any slice root or climbing key
  reg floor_ok;

  always @(*) begin
    floor_ok = 1'b1;
    for (k = 0; k < 4; k = k + 1)
      if (p_key > root_keys[k * 16 +: 16])
        floor_ok = 1'b0;
    for (k = 0; k < 16; k = k + 1)
      if (group_valid[k] && (p_key > group_mins[k * 16 +: 16]))
        floor_ok = 1'b0;
  end

  // Pull checks
  reg        last_pull_valid;
  reg [11:0] last_pull_id;

  always @(posedge clk) begin
    if (reset)
      last_pull_valid <= 1'b0;
    else
      last_pull_valid <= pull_enter;
  end

  always @(posedge clk) begin
    last_pull_id <= x_id;
  end

  // A pull is dropped when the message was sent a SET in the cycle before,
  // or when the arrival deciding now might send its slice a smaller key.
  wire pull_conflict = (last_pull_valid && (last_pull_id == p_id))
                    || (x_arrival && (x_id == p_id))
                    || (x_arrival && (x_remaining != 16'd0) && (x_remaining < p_remaining));
  wire pull_room = queue_low[p_id[1:0]]
                && queue_low[id[30][1:0]]
                && queue_low[id[31][1:0]]
                && total_room[p_id[3]];
  wire pull_ok = floor_ok && pull_room && !pull_conflict;

  // Grant of an entry that enters the list
  wire [16:0] p_reach = {1'b0, p_total} - {1'b0, p_remaining} + {1'b0, window};
  wire        p_capped = (window >= p_remaining);
  wire [15:0] p_offset = p_capped ? p_total : p_reach[15:0];

  // An entering arrival has 0 < remaining <= total, so its offset is zero
  // only when nothing has been received and the window is zero. We test that
  // instead of the offset to keep the adder off the due flag.
  wire        p_offset_zero = (p_total == p_remaining) && (window == 16'd0);

  always @(posedge clk) begin
    if (reset)
      x_valid <= 1'b0;
    else
      x_valid <= p_valid;
  end

  always @(posedge clk) begin
    x_pull <= p_pull;
    x_id <= p_id;
    x_remaining <= p_remaining;
    x_key <= p_key;
    x_total <= p_total;
    x_from_slice <= p_from_slice;
    x_floor_ok <= p_pull ? pull_ok : floor_ok;
    x_due <= !p_pull && !p_offset_zero;
    x_offset <= p_offset;
    x_last <= p_capped;
  end

  assign new_due = x_due && do_insert;
  assign new_offset = x_offset;
  assign new_last = x_last;

  // Entry update
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_entry
      reg         entry_valid;
      reg  [11:0] entry_id;
      reg  [15:0] entry_remaining;
      reg  [15:0] entry_total;
      reg         entry_pending;
      reg  [15:0] entry_last_sent;
      wire        key_enable = select_new[i] || select_prev[i] || select_next[i];
      wire        data_enable = key_enable || fill_hit[i] || ((i < 8) && commit[i % 8]);
      wire        key_clk;
      wire        data_clk;
      wire        up_valid;
      wire [11:0] up_id;
      wire [15:0] up_remaining;
      wire [15:0] up_total;
      wire        up_pending;
      wire [15:0] up_last_sent;
      wire        down_valid;
      wire [11:0] down_id;
      wire [15:0] down_remaining;
      wire [15:0] down_total;
      wire        down_pending;
      wire [15:0] down_last_sent;

      if (i == 31) begin : g_bottom
        assign up_valid = 1'b0;
        assign up_id = 12'd0;
        assign up_remaining = 16'd0;
        assign up_total = 16'd0;
        assign up_pending = 1'b0;
        assign up_last_sent = 16'd0;
      end else begin : g_up
        assign up_valid = valid[i + 1];
        assign up_id = id[i + 1];
        assign up_remaining = remaining[i + 1];
        assign up_total = total_mod[i + 1];
        assign up_pending = pending_mod[i + 1];
        assign up_last_sent = last_sent_mod[i + 1];
      end

      if (i == 0) begin : g_top
        assign down_valid = 1'b0;
        assign down_id = 12'd0;
        assign down_remaining = 16'd0;
        assign down_total = 16'd0;
        assign down_pending = 1'b0;
        assign down_last_sent = 16'd0;
      end else begin : g_down
        assign down_valid = valid[i - 1];
        assign down_id = id[i - 1];
        assign down_remaining = remaining[i - 1];
        assign down_total = total_mod[i - 1];
        assign down_pending = pending_mod[i - 1];
        assign down_last_sent = last_sent_mod[i - 1];
      end

      gsch_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_enable),
        .test_enable (scan_en),
        .gated_clk   (key_clk)
      );

      gsch_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_enable),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      always @(posedge clk) begin
        if (reset)
          entry_valid <= 1'b0;
        else if (select_new[i])
          entry_valid <= 1'b1;
        else if (select_prev[i])
          entry_valid <= down_valid;
        else if (select_next[i])
          entry_valid <= up_valid;
      end

      always @(posedge key_clk) begin
        if (select_new[i]) begin
          entry_id <= x_id;
          entry_remaining <= x_remaining;
        end else if (select_prev[i]) begin
          entry_id <= down_id;
          entry_remaining <= down_remaining;
        end else begin
          entry_id <= up_id;
          entry_remaining <= up_remaining;
        end
      end

      always @(posedge data_clk) begin
        if (select_new[i]) begin
          entry_total <= new_total;
          entry_pending <= new_pending;
          entry_last_sent <= new_last_sent;
        end else if (select_prev[i]) begin
          entry_total <= down_total;
          entry_pending <= down_pending;
          entry_last_sent <= down_last_sent;
        end else if (select_next[i]) begin
          entry_total <= up_total;
          entry_pending <= up_pending;
          entry_last_sent <= up_last_sent;
        end else begin
          entry_total <= total_mod[i];
          entry_pending <= pending_mod[i];
          entry_last_sent <= last_sent_mod[i];
        end
      end

      assign valid[i] = entry_valid;
      assign id[i] = entry_id;
      assign remaining[i] = entry_remaining;
      assign total[i] = entry_total;
      assign pending[i] = entry_pending;
      assign last_sent[i] = entry_last_sent;
    end
  endgenerate

  // Count
  always @(posedge clk) begin
    if (reset)
      count <= 6'd0;
    else if (do_insert && !full)
      count <= count + 6'd1;
    else if (do_remove)
      count <= count - 6'd1;
  end

  // First nine places for the grant logic
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_head
      assign head_valid[i] = valid[i];
      assign head_id[i * 12 +: 12] = id[i];
      assign head_remaining[i * 16 +: 16] = remaining[i];
      assign head_total[i * 16 +: 16] = total[i];
      assign head_pending[i] = pending[i];
      assign head_last_sent[i * 16 +: 16] = last_sent[i];
      assign head_new[i] = select_new[i];
      assign head_prev[i] = select_prev[i];
      assign head_next[i] = select_next[i];
      assign head_touch[i] = x_arrival && match[i];
    end
  endgenerate

endmodule

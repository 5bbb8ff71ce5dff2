// Grant engine of the scheduler
//
// Arrivals are taken one per two-cycle slot. Each reads and rewrites its
// remaining length in the banks and then makes one decision against the sorted
// list: update a listed entry, enter the list, or send its slice a SET. In the
// other cycle of the slot the list may pull the smallest slice root. The first
// places of the list are granted from there.
module gsch_engine (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        arr_valid,
  input  wire [47:0] arr_data,
  output reg         arr_ready,

  output wire        gnt_valid,
  output wire [47:0] gnt_data,
  input  wire        gnt_ready,

  output wire        op0_valid,
  output wire [9:0]  op0_id,
  output wire [15:0] op0_key,
  input  wire [15:0] root0_key,
  input  wire [9:0]  root0_id,
  input  wire [5:0]  root0_tag,
  input  wire        root0_ready,

  output wire        op1_valid,
  output wire [9:0]  op1_id,
  output wire [15:0] op1_key,
  input  wire [15:0] root1_key,
  input  wire [9:0]  root1_id,
  input  wire [5:0]  root1_tag,
  input  wire        root1_ready,

  output wire        op2_valid,
  output wire [9:0]  op2_id,
  output wire [15:0] op2_key,
  input  wire [15:0] root2_key,
  input  wire [9:0]  root2_id,
  input  wire [5:0]  root2_tag,
  input  wire        root2_ready,

  output wire        op3_valid,
  output wire [9:0]  op3_id,
  output wire [15:0] op3_key,
  input  wire [15:0] root3_key,
  input  wire [9:0]  root3_id,
  input  wire [5:0]  root3_tag,
  input  wire        root3_ready,

  input  wire [3:0]  cfg_degree,
  input  wire [15:0] cfg_window,

  output reg         stat_ready,
  output reg  [5:0]  stat_list_count,
  output reg  [15:0] stat_err_id,
  output reg  [15:0] stat_err_inactive,
  output reg  [15:0] stat_err_active,
  output reg  [15:0] stat_err_oversize,
  output reg  [31:0] stat_arrivals,
  output reg  [31:0] stat_grants,

  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Input registers
  reg        rst_n_q;
  reg        arr_valid_q;
  reg [44:0] arr_data_q;
  reg        gnt_ready_q;
  reg [63:0] root_keys;
  reg [39:0] root_ids;
  reg [23:0] root_tags;
  reg [3:0]  root_ready_q;
  reg [3:0]  degree;
  reg [15:0] window;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    arr_valid_q <= arr_valid;
    arr_data_q <= arr_data[44:0];
    gnt_ready_q <= gnt_ready;
    root_keys <= {root3_key, root2_key, root1_key, root0_key};
    root_ids <= {root3_id, root2_id, root1_id, root0_id};
    root_tags <= {root3_tag, root2_tag, root1_tag, root0_tag};
    root_ready_q <= {root3_ready, root2_ready, root1_ready, root0_ready};
    degree <= cfg_degree;
    window <= cfg_window;
  end

  wire reset = !rst_n_q;

  // The top holds arrivals back until ready, so an arrival seen during reset
  // is dropped.
  wire arrival_in = arr_valid_q && !reset;

  // Slot phase
  reg phase;

  always @(posedge clk) begin
    if (reset)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  // Ready once the banks are clear and every slice has ended its sweep
  wire       sweep_done;
  reg  [3:0] slices_seen;

  always @(posedge clk) begin
    if (reset) begin
      slices_seen <= 4'd0;
      stat_ready <= 1'b0;
    end else begin
      slices_seen <= slices_seen | root_ready_q;
      stat_ready <= sweep_done && (&slices_seen);
    end
  end

  // Input buffer
  wire        head_valid;
  wire [44:0] head_data;
  wire        take;
  wire        buffer_room;

  gsch_engine_input u_input (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (arrival_in),
    .in_data    (arr_data_q),
    .room       (buffer_room),
    .take       (take),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  always @(posedge clk) begin
    if (reset)
      arr_ready <= 1'b0;
    else
      arr_ready <= stat_ready && buffer_room;
  end

  // Banks and arrival read-modify-write
  wire        arrival_valid;
  wire [11:0] arrival_id;
  wire [15:0] arrival_remaining;
  wire [15:0] arrival_key;
  wire [15:0] arrival_total;
  wire        arrival_from_slice;
  wire        err_id;
  wire        err_inactive;
  wire        err_active;
  wire        err_oversize;
  wire        read_request;
  wire [11:0] read_id;
  wire        fill_valid;
  wire [11:0] fill_id;
  wire [15:0] fill_total;
  wire [1:0]  total_room;

  gsch_engine_banks u_banks (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .phase         (phase),
    .sweep_done    (sweep_done),
    .enable        (stat_ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .take          (take),
    .op_valid      (arrival_valid),
    .op_id         (arrival_id),
    .op_remaining  (arrival_remaining),
    .op_key        (arrival_key),
    .op_total      (arrival_total),
    .op_from_slice (arrival_from_slice),
    .err_id        (err_id),
    .err_inactive  (err_inactive),
    .err_active    (err_active),
    .err_oversize  (err_oversize),
    .read_request  (read_request),
    .read_id       (read_id),
    .fill_valid    (fill_valid),
    .fill_id       (fill_id),
    .fill_total    (fill_total),
    .total_room    (total_room)
  );

  // Slice ports
  wire         own_valid;
  wire [11:0]  own_id;
  wire [15:0]  own_key;
  wire         own_lowers;
  wire [15:0]  own_key_raw;
  wire         back_valid;
  wire [11:0]  back_id;
  wire [15:0]  back_key;
  wire [3:0]   root_climbing;
  wire [255:0] group_mins;
  wire [15:0]  group_valid;
  wire [3:0]   queue_low;
  wire [3:0]   op_valid;
  wire [39:0]  op_id;
  wire [63:0]  op_key;

  // When both SETs go to one slice, the arrival's or pull's own SET is queued
  // first. They name different messages, so the order is free. The group
  // minima take the key from before the decision, which chooses between it
  // and the empty key, and are told separately whether it counts.
  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire own_here = own_valid && (own_id[1:0] == s);
      wire back_here = back_valid && (back_id[1:0] == s);

      gsch_engine_slice_port u_port (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .first_valid   (own_here || back_here),
        .first_local   (own_here ? own_id[11:2] : back_id[11:2]),
        .first_key     (own_here ? own_key : back_key),
        .first_bound   (own_here ? own_key_raw : back_key),
        .first_lowers  (own_here ? own_lowers : 1'b1),
        .second_valid  (own_here && back_here),
        .second_local  (back_id[11:2]),
        .second_key    (back_key),
        .root_id       (root_ids[s * 10 +: 10]),
        .root_tag      (root_tags[s * 6 +: 6]),
        .root_climbing (root_climbing[s]),
        .group_mins    (group_mins[s * 64 +: 64]),
        .group_valid   (group_valid[s * 4 +: 4]),
        .queue_low     (queue_low[s]),
        .op_valid      (op_valid[s]),
        .op_id         (op_id[s * 10 +: 10]),
        .op_key        (op_key[s * 16 +: 16])
      );
    end
  endgenerate

  assign op0_valid = op_valid[0];
  assign op0_id = op_id[9:0];
  assign op0_key = op_key[15:0];
  assign op1_valid = op_valid[1];
  assign op1_id = op_id[19:10];
  assign op1_key = op_key[31:16];
  assign op2_valid = op_valid[2];
  assign op2_id = op_id[29:20];
  assign op2_key = op_key[47:32];
  assign op3_valid = op_valid[3];
  assign op3_id = op_id[39:30];
  assign op3_key = op_key[63:48];

  // Pull candidate, taken into the list in odd cycles
  wire        pull_valid;
  wire [11:0] pull_id;
  wire [15:0] pull_key;
  wire [15:0] pull_remaining;

  gsch_engine_refill u_refill (
    .enable        (stat_ready && phase && (&root_ready_q)),
    .root_keys     (root_keys),
    .root_ids      (root_ids),
    .root_climbing (root_climbing),
    .pull_valid    (pull_valid),
    .pull_id       (pull_id),
    .pull_key      (pull_key),
    .pull_remaining (pull_remaining)
  );

  // Sorted list
  wire [7:0]   commit;
  wire [15:0]  commit_offset;
  wire [8:0]   head_valid_bits;
  wire [107:0] head_id;
  wire [143:0] head_remaining;
  wire [143:0] head_total;
  wire [8:0]   head_pending;
  wire [143:0] head_last_sent;
  wire [8:0]   head_new;
  wire [8:0]   head_prev;
  wire [8:0]   head_next;
  wire [8:0]   head_touch;
  wire         new_due;
  wire [15:0]  new_offset;
  wire         new_last;
  wire [5:0]   list_count;

  gsch_engine_list u_list (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .phase              (phase),
    .arrival_valid      (arrival_valid),
    .arrival_id         (arrival_id),
    .arrival_remaining  (arrival_remaining),
    .arrival_key        (arrival_key),
    .arrival_total      (arrival_total),
    .arrival_from_slice (arrival_from_slice),
    .pull_valid         (pull_valid),
    .pull_id            (pull_id),
    .pull_key           (pull_key),
    .pull_remaining     (pull_remaining),
    .root_keys          (root_keys),
    .group_mins         (group_mins),
    .group_valid        (group_valid),
    .queue_low          (queue_low),
    .total_room         (total_room),
    .window             (window),
    .fill_valid         (fill_valid),
    .fill_id            (fill_id),
    .fill_total         (fill_total),
    .commit             (commit),
    .commit_offset      (commit_offset),
    .own_valid          (own_valid),
    .own_id             (own_id),
    .own_key            (own_key),
    .own_lowers         (own_lowers),
    .own_key_raw        (own_key_raw),
    .back_valid         (back_valid),
    .back_id            (back_id),
    .back_key           (back_key),
    .read_request       (read_request),
    .read_id            (read_id),
    .head_valid         (head_valid_bits),
    .head_id            (head_id),
    .head_remaining     (head_remaining),
    .head_total         (head_total),
    .head_pending       (head_pending),
    .head_last_sent     (head_last_sent),
    .head_new           (head_new),
    .head_prev          (head_prev),
    .head_next          (head_next),
    .head_touch         (head_touch),
    .new_due            (new_due),
    .new_offset         (new_offset),
    .new_last           (new_last),
    .count              (list_count)
  );

  // Grant selection
  gsch_engine_grant u_grant (
    .clk            (clk),
    .reset          (reset),
    .head_valid     (head_valid_bits),
    .head_id        (head_id),
    .head_remaining (head_remaining),
    .head_total     (head_total),
    .head_pending   (head_pending),
    .head_last_sent (head_last_sent),
    .head_new       (head_new),
    .head_prev      (head_prev),
    .head_next      (head_next),
    .head_touch     (head_touch),
    .new_due        (new_due),
    .new_offset     (new_offset),
    .new_last       (new_last),
    .window         (window),
    .degree         (degree),
    .credit         (gnt_ready_q),
    .commit         (commit),
    .commit_offset  (commit_offset),
    .gnt_valid      (gnt_valid),
    .gnt_data       (gnt_data)
  );

  // Counters, one cycle behind the events
  reg err_id_q;
  reg err_inactive_q;
  reg err_active_q;
  reg err_oversize_q;

  always @(posedge clk) begin
    err_id_q <= err_id;
    err_inactive_q <= err_inactive;
    err_active_q <= err_active;
    err_oversize_q <= err_oversize;
  end

  always @(posedge clk) begin
    if (reset) begin
      stat_list_count <= 6'd0;
      stat_err_id <= 16'd0;
      stat_err_inactive <= 16'd0;
      stat_err_active <= 16'd0;
      stat_err_oversize <= 16'd0;
      stat_arrivals <= 32'd0;
      stat_grants <= 32'd0;
    end else begin
      stat_list_count <= list_count;
      if (err_id_q && (stat_err_id != 16'hFFFF))
        stat_err_id <= stat_err_id + 16'd1;
      if (err_inactive_q && (stat_err_inactive != 16'hFFFF))
        stat_err_inactive <= stat_err_inactive + 16'd1;
      if (err_active_q && (stat_err_active != 16'hFFFF))
        stat_err_active <= stat_err_active + 16'd1;
      if (err_oversize_q && (stat_err_oversize != 16'hFFFF))
        stat_err_oversize <= stat_err_oversize + 16'd1;
      if (arrival_in)
        stat_arrivals <= stat_arrivals + 32'd1;
      if (|commit)
        stat_grants <= stat_grants + 32'd1;
    end
  end

endmodule

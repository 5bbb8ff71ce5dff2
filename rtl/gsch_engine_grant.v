// Grant selection over the first eight places
//
// Each cycle we work out every head entry's grant offset and whether it is
// due, and register the result in a place that follows the list's shift, so
// that the next cycle only has to pick the first due place and send it. The
// place picked is not due in the cycle after, because its last-sent offset is
// written only at the end of the cycle that sends it.
module gsch_engine_grant (
  input  wire         clk,
  input  wire         reset,

  input  wire [8:0]   head_valid,
  input  wire [107:0] head_id,
  input  wire [143:0] head_remaining,
  input  wire [143:0] head_total,
  input  wire [8:0]   head_pending,
  input  wire [143:0] head_last_sent,
  input  wire [8:0]   head_new,
  input  wire [8:0]   head_prev,
  input  wire [8:0]   head_next,
  input  wire [8:0]   head_touch,
  input  wire         new_due,
  input  wire [15:0]  new_offset,
  input  wire         new_last,

  input  wire [15:0]  window,
  input  wire [3:0]   degree,
  input  wire         credit,

  output wire [7:0]   commit,
  output wire [15:0]  commit_offset,
  output reg          gnt_valid,
  output reg  [47:0]  gnt_data
);

  // Registered grant state by place
  reg [8:0]  due;
  reg [15:0] offset [0:8];
  reg [8:0]  last;
  reg [7:0]  allowed;

  always @(posedge clk) begin
    if (reset)
      allowed <= 8'h01;
    else
      allowed <= ~(8'hFF << degree);
  end

  // Pick the first due place
  wire [7:0] eligible = due[7:0] & allowed & ~head_touch[7:0];
  reg  [7:0] first;
  reg  [2:0] rank;
  integer k;

  always @(*) begin
    first = 8'd0;
    rank = 3'd0;
    for (k = 7; k >= 0; k = k - 1)
      if (eligible[k]) begin
        first = 8'd0;
        first[k] = 1'b1;
        rank = k[2:0];
      end
  end

  assign commit = {8{credit}} & first;
  assign commit_offset = offset[{1'b0, rank}];

  always @(posedge clk) begin
    if (reset)
      gnt_valid <= 1'b0;
    else
      gnt_valid <= |commit;
  end

  always @(posedge clk) begin
    if (reset)
      gnt_data <= 48'd0;
    else if (|commit)
      gnt_data <= {last[{1'b0, rank}], rank, head_remaining[rank * 16 +: 16], offset[{1'b0, rank}], head_id[rank * 12 +: 12]};
  end

  // Offsets and due flags of the current entries
  wire [8:0]  due_now;
  wire [15:0] offset_now [0:8];
  wire [8:0]  last_now;

  genvar i;
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_place
      wire [15:0] total = head_total[i * 16 +: 16];
      wire [15:0] remaining = head_remaining[i * 16 +: 16];
      wire [15:0] last_sent = head_last_sent[i * 16 +: 16];
      wire [16:0] reach = {1'b0, total} - {1'b0, remaining} + {1'b0, window};
      wire        capped = (window >= remaining);
      wire        sending = (i < 8) && commit[i % 8];

      assign offset_now[i] = capped ? total : reach[15:0];
      assign last_now[i] = capped;
      // The offset is the smaller of total and reach, so it is above the
      // last-sent offset exactly when both are. Reach is compared as two sums
      // formed side by side, which is shorter than one four-row sum.
      wire [16:0] total_window = {1'b0, total} + {1'b0, window};
      wire [16:0] sent_remaining = {1'b0, last_sent} + {1'b0, remaining};

      assign due_now[i] = head_valid[i] && !head_pending[i] && !sending
                       && (total > last_sent) && (total_window > sent_remaining);
    end
  endgenerate

  // Follow the shift
  generate
    for (i = 0; i < 9; i = i + 1) begin : g_shift
      wire        up_due = (i == 8) ? 1'b0 : due_now[(i + 1) % 9];
      wire [15:0] up_offset = offset_now[(i + 1) % 9];
      wire        up_last = last_now[(i + 1) % 9];
      wire        down_due = (i == 0) ? 1'b0 : due_now[(i + 8) % 9];
      wire [15:0] down_offset = offset_now[(i + 8) % 9];
      wire        down_last = last_now[(i + 8) % 9];

      always @(posedge clk) begin
        if (reset)
          due[i] <= 1'b0;
        else if (head_new[i])
          due[i] <= new_due;
        else if (head_prev[i])
          due[i] <= down_due;
        else if (head_next[i])
          due[i] <= up_due;
        else
          due[i] <= due_now[i];
      end

      always @(posedge clk) begin
        if (head_new[i]) begin
          offset[i] <= new_offset;
          last[i] <= new_last;
        end else if (head_prev[i]) begin
          offset[i] <= down_offset;
          last[i] <= down_last;
        end else if (head_next[i]) begin
          offset[i] <= up_offset;
          last[i] <= up_last;
        end else begin
          offset[i] <= offset_now[i];
          last[i] <= last_now[i];
        end
      end
    end
  endgenerate

endmodule

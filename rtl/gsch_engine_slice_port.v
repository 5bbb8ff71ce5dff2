// SET queue and climbing table of one slice
//
// Every SET gets the next number as it is queued, and the table keeps its
// local ID in entry (number mod 32) until the slice's root tag shows that the
// SET has reached the root. The table answers whether the root's own ID still
// has a SET on the way. For the floor we keep, per group of eight table
// entries, the smallest real key queued into the group since it last emptied,
// which is never above the smallest key still climbing there.
module gsch_engine_slice_port (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire          first_valid,
  input  wire [9:0]    first_local,
  input  wire [15:0]   first_key,
  input  wire [15:0]   first_bound,
  input  wire          first_lowers,
  input  wire          second_valid,
  input  wire [9:0]    second_local,
  input  wire [15:0]   second_key,

  input  wire [9:0]    root_id,
  input  wire [5:0]    root_tag,
  output wire          root_climbing,
  output wire [63:0]   group_mins,
  output wire [3:0]    group_valid,
  output wire          queue_low,

  output reg           op_valid,
  output reg  [9:0]    op_id,
  output reg  [15:0]   op_key
);

  // Numbering
  reg  [5:0] queued;
  reg  [5:0] landed;
  wire [4:0] first_slot = queued[4:0];
  wire [4:0] second_slot = queued[4:0] + {4'd0, first_valid};
  wire [5:0] queued_next = queued + {5'd0, first_valid} + {5'd0, second_valid};

  always @(posedge clk) begin
    if (reset) begin
      queued <= 6'd0;
      landed <= 6'd0;
    end else begin
      queued <= queued_next;
      if (landed != root_tag)
        landed <= landed + 6'd1;
    end
  end

  // Climbing table
  reg  [31:0] climbing;
  wire [9:0]  table_id [0:31];
  wire [31:0] hit;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_table
      wire       write_first = first_valid && (first_slot == i);
      wire       write_second = second_valid && (second_slot == i);
      reg  [9:0] id_q;
      wire       gated_clk;

      gsch_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_first || write_second),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        id_q <= write_first ? first_local : second_local;
      end

      assign table_id[i] = id_q;

      always @(posedge clk) begin
        if (reset)
          climbing[i] <= 1'b0;
        else if (write_first || write_second)
          climbing[i] <= 1'b1;
        else if ((landed != root_tag) && (landed[4:0] == i))
          climbing[i] <= 1'b0;
      end

      assign hit[i] = climbing[i] && (table_id[i] == root_id);
    end
  endgenerate

  assign root_climbing = |hit;

  // Group minima
  reg [15:0] group_min [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_group
      wire        first_in = first_valid && (first_slot[4:3] == i);
      wire        second_in = second_valid && (second_slot[4:3] == i);
      wire        empty = !(|climbing[i * 8 +: 8]);
      wire [15:0] base = empty ? 16'hFFFF : group_min[i];
      wire        first_counts = first_in && first_lowers;
      wire        first_below = (first_bound < base);
      wire        second_below = (second_key < base);
      wire        first_below_second = (first_bound < second_key);
      wire        take_first = first_counts && first_below && (!second_in || first_below_second);
      wire        take_second = second_in && second_below && !(first_counts && first_below_second);

      always @(posedge clk) begin
        if (first_in || second_in) begin
          if (take_first)
            group_min[i] <= first_bound;
          else if (take_second)
            group_min[i] <= second_key;
          else
            group_min[i] <= base;
        end
      end

      assign group_mins[i * 16 +: 16] = group_min[i];
      assign group_valid[i] = !empty;
    end
  endgenerate

  // Issue queue of four
  wire [9:0]  queue_local [0:3];
  wire [15:0] queue_key   [0:3];
  reg  [1:0]  write_pointer;
  reg  [1:0]  read_pointer;
  reg  [2:0]  depth;
  wire        issue = (depth != 3'd0);
  wire [1:0]  second_pointer = write_pointer + {1'b0, first_valid};

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      depth <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, first_valid} + {1'b0, second_valid};
      read_pointer <= read_pointer + {1'b0, issue};
      depth <= depth + {2'd0, first_valid} + {2'd0, second_valid} - {2'd0, issue};
    end
  end

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_queue
      wire        write_first = first_valid && (write_pointer == i);
      wire        write_second = second_valid && (second_pointer == i);
      reg  [9:0]  local_q;
      reg  [15:0] key_q;
      wire        gated_clk;

      gsch_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_first || write_second),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        local_q <= write_first ? first_local : second_local;
        key_q <= write_first ? first_key : second_key;
      end

      assign queue_local[i] = local_q;
      assign queue_key[i] = key_q;
    end
  endgenerate

  assign queue_low = (depth <= 3'd1);

  // Operation port registers
  always @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      op_id <= 10'd0;
      op_key <= 16'd0;
    end else begin
      op_valid <= issue;
      if (issue) begin
        op_id <= queue_local[read_pointer];
        op_key <= queue_key[read_pointer];
      end
    end
  end

endmodule

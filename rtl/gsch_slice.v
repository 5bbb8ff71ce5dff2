// Heap slice of the grant scheduler
//
// The slice keeps a key for each of 1,024 fixed slots and a tournament over
// them, so that the root always holds the smallest key and its local ID. A SET
// writes its slot and then climbs one level a cycle, reading the sibling of the
// node it brings up and passing the smaller of the two upward. Levels 9 to
// FLOP_LEVELS are register files, the levels above them flops, and the root is
// the output register.
module gsch_slice #(
  parameter FLOP_LEVELS = 7
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        op_valid,
  input  wire [9:0]  op_id,
  input  wire [15:0] op_key,
  output reg  [15:0] root_key,
  output reg  [9:0]  root_id,
  output reg  [5:0]  root_tag,
  output reg         root_ready,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out
);

  // Latency L = 11. A SET held in the op input register in cycle 0 is in the
  // root output registers from cycle 11 on: one cycle for the slot read, one
  // for the slot compare and one for each of levels 9 to 1.

  // Input registers
  reg        rst_n_q;
  reg        op_valid_q;
  reg [9:0]  op_id_q;
  reg [15:0] op_key_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    op_valid_q <= op_valid;
    op_id_q <= op_id;
    op_key_q <= op_key;
  end

  wire reset = !rst_n_q;

  // Clearing sweep, one cycle after reset so that only a flop drives the
  // register file pins
  reg       sweeping;
  reg [6:0] sweep_address;

  always @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b0;
      sweep_address <= 7'd0;
      root_ready <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweeping <= 1'b0;
        root_ready <= 1'b1;
      end
    end else if (!root_ready) begin
      sweeping <= 1'b1;
    end
  end

  // A SET is taken only while root_ready is high, which never happens before
  // the sweep has written the last word.
  wire op_taken = op_valid_q && root_ready;

  // Climb stages, indexed by level (10 is the slot stage)
  wire        stage_valid [1:10];
  wire [9:0]  stage_id    [1:10];
  wire [15:0] climb_key   [0:9];
  wire [9:0]  climb_id    [0:9];

  gsch_slice_leaf u_leaf (
    .clk           (clk),
    .reset         (reset),
    .sweeping      (sweeping),
    .sweep_address (sweep_address),
    .next_valid    (op_taken),
    .next_id       (op_id_q),
    .next_key      (op_key_q),
    .valid         (stage_valid[10]),
    .id            (stage_id[10]),
    .win_key       (climb_key[9]),
    .win_id        (climb_id[9])
  );

  genvar level;
  generate
    for (level = 9; level >= 1; level = level - 1) begin : gen_level
      if (level >= FLOP_LEVELS) begin : gen_macro
        gsch_slice_macro_level #(
          .LEVEL (level)
        ) u_level (
          .clk           (clk),
          .reset         (reset),
          .sweeping      (sweeping),
          .sweep_address (sweep_address),
          .next_valid    (stage_valid[level + 1]),
          .next_id       (stage_id[level + 1]),
          .in_key        (climb_key[level]),
          .in_id         (climb_id[level]),
          .valid         (stage_valid[level]),
          .id            (stage_id[level]),
          .win_key       (climb_key[level - 1]),
          .win_id        (climb_id[level - 1])
        );
      end else begin : gen_flop
        gsch_slice_flop_level #(
          .LEVEL (level)
        ) u_level (
          .clk        (clk),
          .reset      (reset),
          .scan_en    (scan_en),
          .next_valid (stage_valid[level + 1]),
          .next_id    (stage_id[level + 1]),
          .in_key     (climb_key[level]),
          .in_id      (climb_id[level]),
          .valid      (stage_valid[level]),
          .id         (stage_id[level]),
          .win_key    (climb_key[level - 1]),
          .win_id     (climb_id[level - 1])
        );
      end
    end
  endgenerate

  // Root and tag
  always @(posedge clk) begin
    if (reset) begin
      root_key <= 16'hffff;
      root_id <= 10'd0;
      root_tag <= 6'd0;
    end else if (stage_valid[1]) begin
      root_key <= climb_key[0];
      root_id <= climb_id[0];
      root_tag <= root_tag + 6'd1;
    end
  end

  // Chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule

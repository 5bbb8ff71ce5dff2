// Heap level held in flops, one clock gate a node
module gsch_slice_flop_level #(
  parameter LEVEL = 6
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        next_valid,
  input  wire [9:0]  next_id,
  input  wire [15:0] in_key,
  input  wire [9:0]  in_id,
  output reg         valid,
  output reg  [9:0]  id,
  output wire [15:0] win_key,
  output wire [9:0]  win_id
);

  // A node holds its key and the ID bits below the node
  localparam NODES = 1 << LEVEL;
  localparam REL_BITS = 10 - LEVEL;
  localparam WIDTH = 16 + REL_BITS;
  localparam [LEVEL-1:0] ONE = 1;

  // Stage registers
  reg [15:0] key;

  always @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= next_valid;
  end

  always @(posedge clk) begin
    key <= in_key;
    id <= in_id;
  end

  wire [9:0]       node_wide = id >> REL_BITS;
  wire [LEVEL-1:0] node = node_wide[LEVEL-1:0];
  wire [WIDTH-1:0] value = {id[REL_BITS-1:0], key};

  wire [9:0]       next_node_wide = next_id >> REL_BITS;
  wire [LEVEL-1:0] next_sibling = next_node_wide[LEVEL-1:0] ^ ONE;

  // Nodes, cleared in reset. The gate opens for the node that the stage
  // writes, so the flops need no hold mux.
  wire [WIDTH-1:0]       write_value = reset ? {{REL_BITS{1'b0}}, 16'hffff} : value;
  wire [NODES*WIDTH-1:0] nodes;

  genvar index;
  generate
    for (index = 0; index < NODES; index = index + 1) begin : gen_node
      localparam [LEVEL-1:0] NODE_INDEX = index;

      wire            gated_clk;
      reg [WIDTH-1:0] stored;

      gsch_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (reset || (valid && (node == NODE_INDEX))),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        stored <= write_value;
      end

      assign nodes[index*WIDTH +: WIDTH] = stored;
    end
  endgenerate

  // Sibling read a cycle ahead, while the SET is one level below. The SET
  // ahead of it writes on the same edge, so its value is taken directly.
  reg [WIDTH-1:0] sibling;

  always @(posedge clk) begin
    if (valid && (node == next_sibling))
      sibling <= value;
    else
      sibling <= nodes[next_sibling*WIDTH +: WIDTH];
  end

  // Compare, equal keys to the left node
  wire [15:0]      sibling_key = sibling[15:0];
  wire [LEVEL-1:0] sibling_node = node ^ ONE;
  wire             take_sibling = {sibling_key, !node[0]} < {key, 1'b1};

  assign win_key = take_sibling ? sibling_key : key;
  assign win_id = take_sibling ? {sibling_node, sibling[WIDTH-1:16]} : id;

endmodule

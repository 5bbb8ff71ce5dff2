// Heap level held in register files, two sibling nodes a word
module gsch_slice_macro_level #(
  parameter LEVEL = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        sweeping,
  input  wire [6:0]  sweep_address,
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
  wire [9:0]       pair = id >> (REL_BITS + 1);
  wire [WIDTH-1:0] value = {id[REL_BITS-1:0], key};

  wire [9:0]       next_node_wide = next_id >> REL_BITS;
  wire [LEVEL-1:0] next_sibling = next_node_wide[LEVEL-1:0] ^ ONE;
  wire [9:0]       next_pair = next_id >> (REL_BITS + 1);

  // Write port, one half-word a node, both halves in the sweep
  wire [WIDTH-1:0] write_value = sweeping ? {{REL_BITS{1'b0}}, 16'hffff} : value;
  wire [31:0] half_data = {{(32 - WIDTH){1'b0}}, write_value};
  wire [31:0] half_used = {{(32 - WIDTH){1'b0}}, {WIDTH{1'b1}}};
  wire [63:0] write_data = {half_data, half_data};
  wire [63:0] write_mask = {half_used & {32{sweeping || node[0]}}, half_used & {32{sweeping || !node[0]}}};
  wire [6:0]  write_address = sweeping ? sweep_address : pair[6:0];

  // Storage
  wire [63:0] read_word;

  generate
    if (LEVEL == 9) begin : gen_two_rf128
      wire [63:0] read_data_low;
      wire [63:0] read_data_high;

      gsch_rf128x64 u_nodes_low (
        .clk           (clk),
        .read_enable   (next_valid && !next_pair[7]),
        .read_address  (next_pair[6:0]),
        .read_data     (read_data_low),
        .write_enable  (sweeping || (valid && !pair[7])),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );

      gsch_rf128x64 u_nodes_high (
        .clk           (clk),
        .read_enable   (next_valid && next_pair[7]),
        .read_address  (next_pair[6:0]),
        .read_data     (read_data_high),
        .write_enable  (sweeping || (valid && pair[7])),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );

      assign read_word = pair[7] ? read_data_high : read_data_low;
    end else if (LEVEL == 8) begin : gen_rf128
      gsch_rf128x64 u_nodes (
        .clk           (clk),
        .read_enable   (next_valid),
        .read_address  (next_pair[6:0]),
        .read_data     (read_word),
        .write_enable  (sweeping || valid),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );
    end else begin : gen_rf64
      gsch_rf64x64 u_nodes (
        .clk           (clk),
        .read_enable   (next_valid),
        .read_address  (next_pair[5:0]),
        .read_data     (read_word),
        .write_enable  (sweeping || valid),
        .write_address (write_address[5:0]),
        .write_data    (write_data),
        .write_mask    (write_mask)
      );
    end
  endgenerate

  // The sibling's read was issued on the edge that wrote the node of the SET
  // one cycle ahead, so that write is taken from a register instead.
  reg             forward;
  reg [WIDTH-1:0] pending;

  always @(posedge clk) begin
    forward <= valid && (node == next_sibling);
    pending <= value;
  end

  wire [WIDTH-1:0] read_sibling = node[0] ? read_word[WIDTH-1:0] : read_word[WIDTH+31:32];
  wire [WIDTH-1:0] sibling = forward ? pending : read_sibling;

  // Compare, equal keys to the left node
  wire [15:0]      sibling_key = sibling[15:0];
  wire [LEVEL-1:0] sibling_node = node ^ ONE;
  wire             take_sibling = {sibling_key, !node[0]} < {key, 1'b1};

  assign win_key = take_sibling ? sibling_key : key;
  assign win_id = take_sibling ? {sibling_node, sibling[WIDTH-1:16]} : id;

endmodule

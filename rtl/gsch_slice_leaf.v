// Slot stage of the heap slice: slot write, sibling read and the level 9 compare
module gsch_slice_leaf (
  input  wire        clk,
  input  wire        reset,
  input  wire        sweeping,
  input  wire [6:0]  sweep_address,
  input  wire        next_valid,
  input  wire [9:0]  next_id,
  input  wire [15:0] next_key,
  output reg         valid,
  output reg  [9:0]  id,
  output wire [15:0] win_key,
  output wire [9:0]  win_id
);

  // Stage registers
  reg [15:0] key;

  always @(posedge clk) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= next_valid;
  end

  always @(posedge clk) begin
    id <= next_id;
    key <= next_key;
  end

  // Slot write, four keys a word, macro on id[9]
  wire [6:0]  write_address = sweeping ? sweep_address : id[8:2];
  wire [63:0] write_data = {4{key | {16{sweeping}}}};
  wire [3:0]  lane_enable;

  assign lane_enable[0] = sweeping || (id[1:0] == 2'd0);
  assign lane_enable[1] = sweeping || (id[1:0] == 2'd1);
  assign lane_enable[2] = sweeping || (id[1:0] == 2'd2);
  assign lane_enable[3] = sweeping || (id[1:0] == 2'd3);

  wire [63:0] write_mask = {{16{lane_enable[3]}}, {16{lane_enable[2]}}, {16{lane_enable[1]}}, {16{lane_enable[0]}}};

  // Sibling read, issued one cycle ahead from the input register
  wire [63:0] read_data_low;
  wire [63:0] read_data_high;

  gsch_rf128x64 u_slots_low (
    .clk           (clk),
    .read_enable   (next_valid && !next_id[9]),
    .read_address  (next_id[8:2]),
    .read_data     (read_data_low),
    .write_enable  (sweeping || (valid && !id[9])),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  gsch_rf128x64 u_slots_high (
    .clk           (clk),
    .read_enable   (next_valid && next_id[9]),
    .read_address  (next_id[8:2]),
    .read_data     (read_data_high),
    .write_enable  (sweeping || (valid && id[9])),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // The sibling's read was issued on the edge that wrote the slot of the SET
  // one cycle ahead, so that write is taken from a register instead.
  reg        forward;
  reg [15:0] pending_key;

  always @(posedge clk) begin
    forward <= valid && (id == (next_id ^ 10'd1));
    pending_key <= key;
  end

  wire [63:0] read_word = id[9] ? read_data_high : read_data_low;
  wire [15:0] read_key = id[1] ? (id[0] ? read_word[47:32] : read_word[63:48])
                               : (id[0] ? read_word[15:0] : read_word[31:16]);
  wire [15:0] sibling_key = forward ? pending_key : read_key;

  // Compare, equal keys to the even slot
  wire take_sibling = {sibling_key, !id[0]} < {key, 1'b1};

  assign win_key = take_sibling ? sibling_key : key;
  assign win_id = {id[9:1], id[0] ^ take_sibling};

endmodule

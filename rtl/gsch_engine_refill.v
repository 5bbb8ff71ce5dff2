// Pull candidate: the smallest slice root, if its own ID has no SET climbing
module gsch_engine_refill (
  input  wire        enable,
  input  wire [63:0] root_keys,
  input  wire [39:0] root_ids,
  input  wire [3:0]  root_climbing,
  output wire        pull_valid,
  output wire [11:0] pull_id,
  output wire [15:0] pull_key,
  output wire [15:0] pull_remaining
);

  wire [15:0] key0 = root_keys[15:0];
  wire [15:0] key1 = root_keys[31:16];
  wire [15:0] key2 = root_keys[47:32];
  wire [15:0] key3 = root_keys[63:48];

  // Equal keys go to the lower slice
  wire        low_pick = (key1 < key0);
  wire        high_pick = (key3 < key2);
  wire [15:0] low_key = low_pick ? key1 : key0;
  wire [15:0] high_key = high_pick ? key3 : key2;
  wire        final_pick = (high_key < low_key);
  wire [1:0]  slice = final_pick ? {1'b1, high_pick} : {1'b0, low_pick};

  wire [15:0] low_remaining = low_pick ? key1 + 16'd1 : key0 + 16'd1;
  wire [15:0] high_remaining = high_pick ? key3 + 16'd1 : key2 + 16'd1;

  assign pull_key = final_pick ? high_key : low_key;
  assign pull_remaining = final_pick ? high_remaining : low_remaining;
  assign pull_id = {root_ids[slice * 10 +: 10], slice};
  assign pull_valid = enable && (pull_key != 16'hFFFF) && !root_climbing[slice];

endmodule

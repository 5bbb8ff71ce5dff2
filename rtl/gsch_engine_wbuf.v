// Total-bank write buffer of four words with coalescing and read overlay
module gsch_engine_wbuf (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire [7:0]   lookup_address,
  output wire         lookup_hit,
  output wire [127:0] lookup_word,
  input  wire         add_valid,
  input  wire [7:0]   add_address,
  input  wire [127:0] add_word,
  input  wire         drain,
  output wire         drain_valid,
  output wire [7:0]   drain_address,
  output wire [127:0] drain_word,
  output wire [2:0]   count
);

  wire         entry_valid   [0:3];
  wire [7:0]   entry_address [0:3];
  wire [127:0] entry_word    [0:3];

  // Matches
  wire [3:0] lookup_match;
  wire [3:0] add_match;
  wire [3:0] valid_bits;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_match
      assign valid_bits[i] = entry_valid[i];
      assign lookup_match[i] = entry_valid[i] && (entry_address[i] == lookup_address);
      assign add_match[i] = entry_valid[i] && (entry_address[i] == add_address);
    end
  endgenerate

  assign lookup_hit = |lookup_match;
  assign lookup_word = ({128{lookup_match[0]}} & entry_word[0])
                     | ({128{lookup_match[1]}} & entry_word[1])
                     | ({128{lookup_match[2]}} & entry_word[2])
                     | ({128{lookup_match[3]}} & entry_word[3]);

  // Drain the lowest valid entry
  wire [3:0] drain_pick;

  assign drain_pick[0] = valid_bits[0];
  assign drain_pick[1] = valid_bits[1] && !valid_bits[0];
  assign drain_pick[2] = valid_bits[2] && !(|valid_bits[1:0]);
  assign drain_pick[3] = valid_bits[3] && !(|valid_bits[2:0]);

  assign drain_valid = |valid_bits;
  assign drain_address = ({8{drain_pick[0]}} & entry_address[0])
                       | ({8{drain_pick[1]}} & entry_address[1])
                       | ({8{drain_pick[2]}} & entry_address[2])
                       | ({8{drain_pick[3]}} & entry_address[3]);
  assign drain_word = ({128{drain_pick[0]}} & entry_word[0])
                    | ({128{drain_pick[1]}} & entry_word[1])
                    | ({128{drain_pick[2]}} & entry_word[2])
                    | ({128{drain_pick[3]}} & entry_word[3]);

  // Allocate the lowest free entry unless the word is already held
  wire       add_hit = |add_match;
  wire [3:0] free_pick;

  assign free_pick[0] = !valid_bits[0];
  assign free_pick[1] = !valid_bits[1] && valid_bits[0];
  assign free_pick[2] = !valid_bits[2] && (&valid_bits[1:0]);
  assign free_pick[3] = !valid_bits[3] && (&valid_bits[2:0]);

  wire [3:0] write_entry = {4{add_valid}} & (add_hit ? add_match : free_pick);
  wire [3:0] drained = {4{drain}} & drain_pick;

  assign count = {2'b00, valid_bits[0]} + {2'b00, valid_bits[1]}
               + {2'b00, valid_bits[2]} + {2'b00, valid_bits[3]};

  // Entries
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      reg         valid_q;
      reg [7:0]   address_q;
      reg [127:0] word_q;
      wire        gated_clk;

      gsch_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_entry[i]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        address_q <= add_address;
        word_q <= add_word;
      end

      // A word that is drained and rewritten in one cycle stays valid.
      always @(posedge clk) begin
        if (reset)
          valid_q <= 1'b0;
        else if (write_entry[i])
          valid_q <= 1'b1;
        else if (drained[i])
          valid_q <= 1'b0;
      end

      assign entry_valid[i] = valid_q;
      assign entry_address[i] = address_q;
      assign entry_word[i] = word_q;
    end
  endgenerate

endmodule

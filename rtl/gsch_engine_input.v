// Arrival buffer of twelve, read straight through when empty
module gsch_engine_input (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [44:0] in_data,
  output wire        room,
  input  wire        take,
  output wire        head_valid,
  output wire [44:0] head_data
);

  wire [44:0] entry [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [3:0]  count;

  wire empty = (count == 4'd0);
  wire bypass = empty && take;
  wire push = in_valid && !bypass;
  wire pop = take && !empty;

  assign head_valid = !empty || in_valid;
  assign head_data = empty ? in_data : entry[read_pointer];

  // Room for eight more, counting the arrival in the input register
  assign room = ({1'b0, count} + {4'd0, in_valid}) <= 5'd4;

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == 4'd11) ? 4'd0 : write_pointer + 4'd1;
      if (pop)
        read_pointer <= (read_pointer == 4'd11) ? 4'd0 : read_pointer + 4'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : g_entry
      reg  [44:0] entry_q;
      wire        gated_clk;

      gsch_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry_q <= in_data;
      end

      assign entry[i] = entry_q;
    end
  endgenerate

  // Pointers wrap at 12, so these places are never read; they only keep
  // the read mux defined for every pointer value.
  assign entry[12] = 45'd0;
  assign entry[13] = 45'd0;
  assign entry[14] = 45'd0;
  assign entry[15] = 45'd0;

endmodule

// Grant FIFO between the engine and the east port.
// Every descriptor from the engine lands in the port register and is then
// written into one of 16 clock-gated entries. The engine may send while
// credit is high, which means at least 8 free entries, and the FIFO takes
// every descriptor that it sends. The head moves into the gnt port register,
// which holds its data until the transfer.
module gsch_grant_fifo (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [47:0] in_data,
  output wire        credit,
  output wire        out_valid,
  input  wire        out_ready,
  output wire [47:0] out_data
);

  localparam DEPTH = 16;

  reg        input_valid_q;
  reg [47:0] input_data_q;
  reg [3:0]  write_pointer_q;
  reg [3:0]  read_pointer_q;
  reg [4:0]  count_q;
  reg        credit_q;
  reg        out_valid_q;
  reg [47:0] out_data_q;

  wire [47:0] entry_data [0:DEPTH-1];

  wire write;
  wire load;
  wire [4:0] count_after_write;
  wire [4:0] count_after_load;
  wire [4:0] count_next;

  // gnt_ready arrives late in the cycle, so both counts are formed ahead of
  // it and the pop only selects between them.
  assign write = input_valid_q;
  assign load = (count_q != 5'd0) & (~out_valid_q | out_ready);
  assign count_after_write = count_q + {4'd0, write};
  assign count_after_load = count_after_write - 5'd1;
  assign count_next = load ? count_after_load : count_after_write;

  // Engine port register
  always @(posedge clk) begin
    if (!reset_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid)
      input_data_q <= in_data;
  end

  // Credit ignores this cycle's pop to keep gnt_ready off its path, which
  // only makes it pessimistic by one entry.
  always @(posedge clk) begin
    if (!reset_n)
      credit_q <= 1'b0;
    else
      credit_q <= (count_after_write <= 5'd8);
  end

  // Storage
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire entry_clk;
      reg [47:0] entry_data_q;

      gsch_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write & (write_pointer_q == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_data_q <= input_data_q;
      end

      assign entry_data[entry] = entry_data_q;
    end
  endgenerate

  // No overflow
  always @(posedge clk) begin
    if (reset_n)
      assert (!(write & ~load & (count_q == 5'd16)));
  end

  // Pointers and count
  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q <= 4'd0;
      count_q <= 5'd0;
    end else begin
      if (write)
        write_pointer_q <= write_pointer_q + 4'd1;
      if (load)
        read_pointer_q <= read_pointer_q + 4'd1;
      count_q <= count_next;
    end
  end

  // Grant port register
  always @(posedge clk) begin
    if (!reset_n)
      out_valid_q <= 1'b0;
    else if (load)
      out_valid_q <= 1'b1;
    else if (out_ready)
      out_valid_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (load)
      out_data_q <= entry_data[read_pointer_q];
  end

  assign credit = credit_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule

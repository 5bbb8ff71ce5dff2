// Arrival FIFO between the west port and the engine.
// The port side registers every transfer before it is written into one of
// 16 clock-gated entries, and arr_ready is a register that counts that input
// register as occupied, so no transfer is ever refused after it is accepted.
// The engine side pops one entry a cycle into the output register while the
// engine's registered ready is high.
module gsch_arrival_fifo (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        accept_enable,
  input  wire        in_valid,
  output wire        in_ready,
  input  wire [47:0] in_data,
  output wire        out_valid,
  output wire [47:0] out_data,
  input  wire        out_ready
);

  localparam DEPTH = 16;

  reg        in_ready_q;
  reg        input_valid_q;
  reg [47:0] input_data_q;
  reg [3:0]  write_pointer_q;
  reg [3:0]  read_pointer_q;
  reg [4:0]  count_q;
  reg        out_valid_q;
  reg [47:0] out_data_q;

  wire [47:0] entry_data [0:DEPTH-1];

  wire in_fire;
  wire write;
  wire pop;
  wire [4:0] count_next;

  assign in_fire = in_valid & in_ready_q;
  assign write = input_valid_q;
  assign pop = (count_q != 5'd0) & out_ready;
  assign count_next = count_q + {4'd0, write} - {4'd0, pop};

  // Port register
  always @(posedge clk) begin
    if (!reset_n)
      input_valid_q <= 1'b0;
    else
      input_valid_q <= in_fire;
  end

  always @(posedge clk) begin
    if (in_fire)
      input_data_q <= in_data;
  end

  // Ready counts the port register as an occupied place. With at most 15
  // places taken after this edge, one more transfer still fits.
  always @(posedge clk) begin
    if (!reset_n)
      in_ready_q <= 1'b0;
    else if (in_fire)
      in_ready_q <= accept_enable & (count_next <= 5'd14);
    else
      in_ready_q <= accept_enable & (count_next <= 5'd15);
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
      assert (!(write & ~pop & (count_q == 5'd16)));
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
      if (pop)
        read_pointer_q <= read_pointer_q + 4'd1;
      count_q <= count_next;
    end
  end

  // Engine port register
  always @(posedge clk) begin
    if (!reset_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= pop;
  end

  always @(posedge clk) begin
    if (pop)
      out_data_q <= entry_data[read_pointer_q];
  end

  assign in_ready = in_ready_q;
  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule

// Divide-by-two register that makes clk_axi, with a phase copy for logic
module gsch_clock_divider (
  input  wire clk,
  input  wire reset_n,
  output wire divided_clk,
  output wire divided_low_next
);

  // Keep this register off the scan chains so that clk_axi keeps toggling in shift mode.
  reg divided_clk_q;

  always @(posedge clk) begin
    if (!reset_n)
      divided_clk_q <= 1'b0;
    else
      divided_clk_q <= ~divided_clk_q;
  end

  // Logic on clk must not read the clock net, so a second register follows
  // the divider in the opposite phase. It is low in the cycles that end with
  // a falling edge of clk_axi.
  reg phase_q;

  always @(posedge clk) begin
    if (!reset_n)
      phase_q <= 1'b1;
    else
      phase_q <= ~phase_q;
  end

  // clk_axi is defined at this buffer's output, not at the register's own,
  // because the tree builder fails on a clock generated at a divider output.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divided_clk_q),
    .Y (divided_clk)
  );

  assign divided_low_next = ~phase_q;

endmodule

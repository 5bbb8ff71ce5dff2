// Scan shift testbench for a stitched netlist of any level
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count and the chains on clk_axi, written from the netlist
  `include "scan_setup.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire divided_clk;

  `include "scan_dut.svh"

  always #5 clk = ~clk;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic sampled [CHAINS][CYCLES];
  int shifts [CHAINS];

  initial begin
    int file;
    logic divided_before;
    int fast_index;
    int divided_index;
    int clock_cycles;
    bit divided_edge;

    $readmemb(PATTERN_FILE, pattern);
    for (int chain = 0; chain < CHAINS; chain++)
      if ($isunknown(pattern[CYCLES - 1][chain]))
        $fatal(1, "pattern file %s is short or unreadable", PATTERN_FILE);

    // Power-up reset, which also starts the clock divider at the top
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (32) @(posedge clk);
    #1 axi_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Shift. Inputs change 1 ns after the edge of their chain's clock and
    // outputs are sampled 1 ns later, so a chain without flops reads back
    // the bit of the same cycle.
    #1 scan_en = 1'b1;
    fast_index = 0;
    divided_index = 0;
    clock_cycles = 0;
    divided_before = divided_clk;
    while (fast_index < CYCLES || (DIVIDED != '0 && divided_index < CYCLES && clock_cycles < 4 * CYCLES)) begin
      @(posedge clk);
      clock_cycles++;
      #1;
      divided_edge = (divided_clk === 1'b1) && (divided_before === 1'b0);
      divided_before = divided_clk;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DIVIDED[chain]) begin
          if (divided_edge && divided_index < CYCLES)
            scan_in[chain] = pattern[divided_index][chain];
        end else if (fast_index < CYCLES) begin
          scan_in[chain] = pattern[fast_index][chain];
        end
      end
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DIVIDED[chain]) begin
          if (divided_edge && divided_index < CYCLES) begin
            sampled[chain][divided_index] = scan_out[chain];
            shifts[chain] = divided_index + 1;
          end
        end else if (fast_index < CYCLES) begin
          sampled[chain][fast_index] = scan_out[chain];
          shifts[chain] = fast_index + 1;
        end
      end
      if (divided_edge && divided_index < CYCLES)
        divided_index++;
      if (fast_index < CYCLES)
        fast_index++;
    end

    // One line a chain: index, shift edges seen, then the bits read back
    file = $fopen(SAMPLE_FILE, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", SAMPLE_FILE);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "%0d %0d ", chain, shifts[chain]);
      for (int cycle = 0; cycle < shifts[chain]; cycle++)
        $fwrite(file, "%b", sampled[chain][cycle]);
      $fwrite(file, "\n");
    end
    $fclose(file);
    $display("scan shift: %0d cycles of clk simulated", clock_cycles);
    $finish;
  end

endmodule

// Four-state reset testbench of gsch_top, from an all-X start
`timescale 1ns/1ps

module xreset_tb;

  // SCAN_CHAINS, the width of scan_in and scan_out in the design under test,
  // and AXI_CHAINS, a mask of the chains that shift on clk_axi
  `include "xreset_setup.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;

  wire        arr_ready;
  wire        gnt_valid;
  wire [47:0] gnt_data;
  wire        s_axil_aclk;
  wire        s_axil_awready;
  wire        s_axil_wready;
  wire        s_axil_bvalid;
  wire [1:0]  s_axil_bresp;
  wire        s_axil_arready;
  wire        s_axil_rvalid;
  wire [31:0] s_axil_rdata;
  wire [1:0]  s_axil_rresp;
  wire [SCAN_CHAINS-1:0] scan_out;

  gsch_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .arr_valid      (1'b0),
    .arr_ready      (arr_ready),
    .arr_data       (48'd0),
    .gnt_valid      (gnt_valid),
    .gnt_ready      (1'b1),
    .gnt_data       (gnt_data),
    .s_axil_aclk    (s_axil_aclk),
    .s_axil_aresetn (s_axil_aresetn),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (8'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (8'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  always #0.5555 clk = ~clk;

  // Watching
  bit watch_core = 1'b0;
  bit watch_axi = 1'b0;
  bit watch_toggle = 1'b0;
  int unknown_samples = 0;
  int unknown_by_output [string];
  int toggle_misses = 0;
  int reports = 0;
  int cycle = 0;
  int ready_cycle = -1;
  int release_cycle = 0;
  bit unknown_at_start = 1'b0;
  logic aclk_before = 1'bx;

  task automatic check_known(string name, logic [SCAN_CHAINS-1:0] value, bit bus = 1'b0);
    if ($isunknown(value)) begin
      unknown_samples++;
      unknown_by_output[name]++;
      if (reports < 20) begin
        reports++;
        if (bus)
          $display("unknown: %s reads %b in cycle %0d", name, value, cycle);
        else
          $display("unknown: %s reads %b in cycle %0d", name, value[0], cycle);
      end
    end
  endtask

  // Outputs settle after the rising edge, so they are judged at the
  // falling edge. A divide-by-two clock changes at every rising edge of clk.
  always @(negedge clk) begin
    cycle++;
    if (cycle == 1)
      unknown_at_start = $isunknown({arr_ready, gnt_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                                     s_axil_arready, s_axil_rvalid, s_axil_aclk});
    if (watch_core) begin
      check_known("arr_ready", arr_ready);
      check_known("gnt_valid", gnt_valid);
      check_known("s_axil_aclk", s_axil_aclk);
      check_known("scan_out", scan_out | AXI_CHAINS, 1'b1);
      if (arr_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = cycle - release_cycle;
    end
    if (watch_axi) begin
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("scan_out of the clk_axi chains", scan_out & AXI_CHAINS, 1'b1);
    end
    if (watch_toggle && (s_axil_aclk === aclk_before || $isunknown(s_axil_aclk))) begin
      toggle_misses++;
      if (reports < 20) begin
        reports++;
        $display("s_axil_aclk did not toggle in cycle %0d", cycle);
      end
    end
    aclk_before = s_axil_aclk;
  end

  task automatic wait_aclk_edges(int edges);
    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      fork
        @(posedge s_axil_aclk);
        begin
          repeat (8) @(posedge clk);
          $display("s_axil_aclk stopped in cycle %0d", cycle);
          toggle_misses++;
          finish_run();
        end
      join_any
      disable fork;
    end
  endtask

  task automatic finish_run();
    foreach (unknown_by_output[name])
      $display("unknown samples of %s: %0d", name, unknown_by_output[name]);
    $display("FIGURE xreset_unknown_samples %0d", unknown_samples);
    if (!unknown_at_start) begin
      $display("FAIL xreset: no control output was unknown in the first cycle, so the run did not start from X");
      $error("reset check failed");
    end else if (unknown_samples == 0 && toggle_misses == 0 && !$isunknown(s_axil_aclk)) begin
      $display("PASS xreset: control outputs known after reset, s_axil_aclk toggled through each reset");
    end else begin
      $display("FAIL xreset: %0d unknown samples, %0d cycles without a toggle of s_axil_aclk", unknown_samples, toggle_misses);
      $error("reset check failed");
    end
    $finish;
  endtask

  initial begin
    // Power-up order: both resets asserted, rst_n released first, and
    // s_axil_aresetn held for more than 8 rising edges of s_axil_aclk
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    watch_core = 1'b1;
    repeat (8) @(negedge clk);
    watch_toggle = 1'b1;
    wait_aclk_edges(10);
    #0.1 s_axil_aresetn = 1'b1;
    watch_axi = 1'b1;
    repeat (700) @(negedge clk);
    $display("arr_ready rose %0d cycles after the release of rst_n at power-up", ready_cycle);

    // Core reset alone
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    ready_cycle = -1;
    repeat (700) @(negedge clk);
    $display("arr_ready rose %0d cycles after the release of rst_n alone", ready_cycle);

    // AXI reset alone, released just after a rising edge of s_axil_aclk
    s_axil_aresetn = 1'b0;
    wait_aclk_edges(16);
    #0.1 s_axil_aresetn = 1'b1;
    repeat (100) @(negedge clk);

    finish_run();
  end

endmodule

// Cuero-GSCH receive grant scheduler: FIFOs, registers, clocks and resets around the partitions
module gsch_top (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        arr_valid,
  output wire        arr_ready,
  input  wire [47:0] arr_data,

  output wire        gnt_valid,
  input  wire        gnt_ready,
  output wire [47:0] gnt_data,

  output wire        s_axil_aclk,
  input  wire        s_axil_aresetn,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  output wire [1:0]  s_axil_bresp,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  input  wire [7:0]  s_axil_araddr,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,

  input  wire        scan_en,
  input  wire [26:0] scan_in,
  output wire [26:0] scan_out
);

  wire clk_axi;
  wire axi_reset_on_core_n;
  wire divider_reset_n;
  wire status_load;
  wire status_clk;

  reg core_reset_stage_q;
  reg core_reset_n_q;
  reg axi_reset_stage_q;
  reg axi_reset_n_q;

  wire        arrival_ready;
  wire        engine_arr_valid;
  wire [47:0] engine_arr_data;
  wire        engine_arr_ready;
  reg         engine_arr_ready_q;

  wire        engine_gnt_valid;
  wire [47:0] engine_gnt_data;
  wire        grant_credit;

  wire [3:0]  register_degree;
  wire [15:0] register_window;
  reg  [3:0]  cfg_degree_q;
  reg  [15:0] cfg_window_q;

  wire        stat_ready;
  wire [5:0]  stat_list_count;
  wire [15:0] stat_err_id;
  wire [15:0] stat_err_inactive;
  wire [15:0] stat_err_active;
  wire [15:0] stat_err_oversize;
  wire [31:0] stat_arrivals;
  wire [31:0] stat_grants;
  reg         stat_ready_q;
  reg  [5:0]  stat_list_count_q;
  reg  [15:0] stat_err_id_q;
  reg  [15:0] stat_err_inactive_q;
  reg  [15:0] stat_err_active_q;
  reg  [15:0] stat_err_oversize_q;
  reg  [31:0] stat_arrivals_q;
  reg  [31:0] stat_grants_q;

  wire        op0_valid;
  wire [9:0]  op0_id;
  wire [15:0] op0_key;
  wire [15:0] root0_key;
  wire [9:0]  root0_id;
  wire [5:0]  root0_tag;
  wire        root0_ready;
  wire        op1_valid;
  wire [9:0]  op1_id;
  wire [15:0] op1_key;
  wire [15:0] root1_key;
  wire [9:0]  root1_id;
  wire [5:0]  root1_tag;
  wire        root1_ready;
  wire        op2_valid;
  wire [9:0]  op2_id;
  wire [15:0] op2_key;
  wire [15:0] root2_key;
  wire [9:0]  root2_id;
  wire [5:0]  root2_tag;
  wire        root2_ready;
  wire        op3_valid;
  wire [9:0]  op3_id;
  wire [15:0] op3_key;
  wire [15:0] root3_key;
  wire [9:0]  root3_id;
  wire [5:0]  root3_tag;
  wire        root3_ready;

  // Core reset pipeline
  always @(posedge clk) begin
    core_reset_stage_q <= rst_n;
    core_reset_n_q <= core_reset_stage_q;
  end

  // Divided clock
  // The divider runs on clk, so s_axil_aresetn, which is timed to clk_axi, is
  // synchronized before it can hold the divider. Only both resets together
  // stop clk_axi and s_axil_aclk.
  gsch_sync u_axi_reset_sync (
    .clk (clk),
    .d   (s_axil_aresetn),
    .q   (axi_reset_on_core_n)
  );

  assign divider_reset_n = core_reset_n_q | axi_reset_on_core_n;

  gsch_clock_divider u_clock_divider (
    .clk              (clk),
    .reset_n          (divider_reset_n),
    .divided_clk      (clk_axi),
    .divided_low_next (status_load)
  );

  assign s_axil_aclk = clk_axi;

  // AXI reset pipeline
  always @(posedge clk_axi) begin
    axi_reset_stage_q <= s_axil_aresetn;
    axi_reset_n_q <= axi_reset_stage_q;
  end

  // Register file
  gsch_axil_regs u_axil_regs (
    .clk               (clk_axi),
    .s_axil_aresetn    (s_axil_aresetn),
    .reset_early_n     (axi_reset_stage_q),
    .reset_n           (axi_reset_n_q),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .cfg_degree        (register_degree),
    .cfg_window        (register_window),
    .status_ready      (stat_ready_q),
    .status_list_count (stat_list_count_q),
    .error_id          (stat_err_id_q),
    .error_inactive    (stat_err_inactive_q),
    .error_active      (stat_err_active_q),
    .error_oversize    (stat_err_oversize_q),
    .arrival_count     (stat_arrivals_q),
    .grant_count       (stat_grants_q)
  );

  // Engine configuration
  always @(posedge clk) begin
    cfg_degree_q <= register_degree;
    cfg_window_q <= register_window;
  end

  // Engine status
  // The copies load only on edges where clk_axi falls, so the register file
  // never samples them at the edge where they change. Simulation would
  // otherwise read them a cycle earlier than the cells do. They load on every
  // edge during a core reset because clk_axi may then be stopped.
  gsch_clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_load | ~core_reset_n_q),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk) begin
    if (!core_reset_n_q)
      stat_ready_q <= 1'b0;
    else
      stat_ready_q <= stat_ready;
  end

  always @(posedge status_clk) begin
    stat_list_count_q <= stat_list_count;
    stat_err_id_q <= stat_err_id;
    stat_err_inactive_q <= stat_err_inactive;
    stat_err_active_q <= stat_err_active;
    stat_err_oversize_q <= stat_err_oversize;
    stat_arrivals_q <= stat_arrivals;
    stat_grants_q <= stat_grants;
  end

  // Arrivals
  always @(posedge clk) begin
    if (!core_reset_n_q)
      engine_arr_ready_q <= 1'b0;
    else
      engine_arr_ready_q <= engine_arr_ready;
  end

  gsch_arrival_fifo u_arrival_fifo (
    .clk           (clk),
    .reset_n       (core_reset_n_q),
    .scan_en       (scan_en),
    .accept_enable (rst_n & stat_ready_q),
    .in_valid      (arr_valid),
    .in_ready      (arrival_ready),
    .in_data       (arr_data),
    .out_valid     (engine_arr_valid),
    .out_data      (engine_arr_data),
    .out_ready     (engine_arr_ready_q)
  );

  // The FIFO's ready register samples rst_n directly, so the port closes one
  // cycle into a reset although the reset pipeline is two cycles long.
  assign arr_ready = arrival_ready;

  // Grants
  gsch_grant_fifo u_grant_fifo (
    .clk       (clk),
    .reset_n   (core_reset_n_q),
    .scan_en   (scan_en),
    .in_valid  (engine_gnt_valid),
    .in_data   (engine_gnt_data),
    .credit    (grant_credit),
    .out_valid (gnt_valid),
    .out_ready (gnt_ready),
    .out_data  (gnt_data)
  );

  // Partitions
  gsch_engine u_engine (
    .clk                (clk),
    .rst_n              (core_reset_n_q),
    .arr_valid          (engine_arr_valid),
    .arr_data           (engine_arr_data),
    .arr_ready          (engine_arr_ready),
    .gnt_valid          (engine_gnt_valid),
    .gnt_data           (engine_gnt_data),
    .gnt_ready          (grant_credit),
    .op0_valid          (op0_valid),
    .op0_id             (op0_id),
    .op0_key            (op0_key),
    .root0_key          (root0_key),
    .root0_id           (root0_id),
    .root0_tag          (root0_tag),
    .root0_ready        (root0_ready),
    .op1_valid          (op1_valid),
    .op1_id             (op1_id),
    .op1_key            (op1_key),
    .root1_key          (root1_key),
    .root1_id           (root1_id),
    .root1_tag          (root1_tag),
    .root1_ready        (root1_ready),
    .op2_valid          (op2_valid),
    .op2_id             (op2_id),
    .op2_key            (op2_key),
    .root2_key          (root2_key),
    .root2_id           (root2_id),
    .root2_tag          (root2_tag),
    .root2_ready        (root2_ready),
    .op3_valid          (op3_valid),
    .op3_id             (op3_id),
    .op3_key            (op3_key),
    .root3_key          (root3_key),
    .root3_id           (root3_id),
    .root3_tag          (root3_tag),
    .root3_ready        (root3_ready),
    .cfg_degree         (cfg_degree_q),
    .cfg_window         (cfg_window_q),
    .stat_ready         (stat_ready),
    .stat_list_count    (stat_list_count),
    .stat_err_id        (stat_err_id),
    .stat_err_inactive  (stat_err_inactive),
    .stat_err_active    (stat_err_active),
    .stat_err_oversize  (stat_err_oversize),
    .stat_arrivals      (stat_arrivals),
    .stat_grants        (stat_grants),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  gsch_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .op_valid    (op0_valid),
    .op_id       (op0_id),
    .op_key      (op0_key),
    .root_key    (root0_key),
    .root_id     (root0_id),
    .root_tag    (root0_tag),
    .root_ready  (root0_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  gsch_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .op_valid    (op1_valid),
    .op_id       (op1_id),
    .op_key      (op1_key),
    .root_key    (root1_key),
    .root_id     (root1_id),
    .root_tag    (root1_tag),
    .root_ready  (root1_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  gsch_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .op_valid    (op2_valid),
    .op_id       (op2_id),
    .op_key      (op2_key),
    .root_key    (root2_key),
    .root_id     (root2_id),
    .root_tag    (root2_tag),
    .root_ready  (root2_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  gsch_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_reset_n_q),
    .op_valid    (op3_valid),
    .op_id       (op3_id),
    .op_key      (op3_key),
    .root_key    (root3_key),
    .root_id     (root3_id),
    .root_tag    (root3_tag),
    .root_ready  (root3_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[26:24] = 3'b000;

endmodule

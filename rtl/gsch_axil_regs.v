// AXI4-Lite register file on clk_axi.
// Address and data of a write are taken independently and held until the
// response has been accepted, and a read is held the same way, so one write
// and one read are in progress at most. The readies use the first stage of
// the reset pipeline, so that they fall a cycle before the rest of the file
// is reset and rise as soon as it leaves reset. s_axil_aresetn itself clears
// bvalid, rvalid and the held flags, so that the valids are low from the
// first edge that samples the reset, and no response is offered after it for
// a transaction that the reset dropped (AMBA AXI protocol specification,
// Reset).
module gsch_axil_regs (
  input  wire        clk,
  input  wire        s_axil_aresetn,
  input  wire        reset_early_n,
  input  wire        reset_n,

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

  output wire [3:0]  cfg_degree,
  output wire [15:0] cfg_window,

  input  wire        status_ready,
  input  wire [5:0]  status_list_count,
  input  wire [15:0] error_id,
  input  wire [15:0] error_inactive,
  input  wire [15:0] error_active,
  input  wire [15:0] error_oversize,
  input  wire [31:0] arrival_count,
  input  wire [31:0] grant_count
);

  localparam [31:0] BLOCK_ID = 32'h47534801;

  localparam [5:0] WORD_ID = 6'h00;
  localparam [5:0] WORD_CONTROL = 6'h01;
  localparam [5:0] WORD_WINDOW = 6'h02;
  localparam [5:0] WORD_STATUS = 6'h03;
  localparam [5:0] WORD_ERR_ID = 6'h04;
  localparam [5:0] WORD_ERR_INACTIVE = 6'h05;
  localparam [5:0] WORD_ERR_ACTIVE = 6'h06;
  localparam [5:0] WORD_ERR_OVERSIZE = 6'h07;
  localparam [5:0] WORD_ARRIVALS = 6'h08;
  localparam [5:0] WORD_GRANTS = 6'h09;

  reg        awready_q;
  reg        wready_q;
  reg        bvalid_q;
  reg        arready_q;
  reg        rvalid_q;
  reg [31:0] rdata_q;

  reg        address_held_q;
  reg [5:0]  write_word_q;
  reg        data_held_q;
  reg [15:0] write_data_q;
  reg [1:0]  write_strobe_q;
  reg        read_held_q;
  reg [5:0]  read_word_q;

  reg [3:0]  degree_q;
  reg [15:0] window_q;

  wire aw_fire;
  wire w_fire;
  wire b_fire;
  wire ar_fire;
  wire r_fire;
  wire write_now;
  wire read_now;
  wire address_held_next;
  wire data_held_next;
  wire read_held_next;
  wire [3:0] degree_written;
  reg  [31:0] read_value;

  assign aw_fire = s_axil_awvalid & awready_q;
  assign w_fire = s_axil_wvalid & wready_q;
  assign b_fire = bvalid_q & s_axil_bready;
  assign ar_fire = s_axil_arvalid & arready_q;
  assign r_fire = rvalid_q & s_axil_rready;

  assign write_now = address_held_q & data_held_q & ~bvalid_q & reset_n;
  assign read_now = read_held_q & ~rvalid_q & reset_n;

  assign address_held_next = reset_n & (address_held_q | aw_fire) & ~b_fire;
  assign data_held_next = reset_n & (data_held_q | w_fire) & ~b_fire;
  assign read_held_next = reset_n & (read_held_q | ar_fire) & ~r_fire;

  // Write address and data
  always @(posedge clk) begin
    address_held_q <= address_held_next & s_axil_aresetn;
    data_held_q <= data_held_next & s_axil_aresetn;
  end

  always @(posedge clk) begin
    if (aw_fire)
      write_word_q <= s_axil_awaddr[7:2];
  end

  always @(posedge clk) begin
    if (w_fire) begin
      write_data_q <= s_axil_wdata[15:0];
      write_strobe_q <= s_axil_wstrb[1:0];
    end
  end

  // Handshake outputs
  always @(posedge clk) begin
    if (!reset_early_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~address_held_next;
      wready_q <= ~data_held_next;
      arready_q <= ~read_held_next;
    end
  end

  always @(posedge clk) begin
    if (!reset_early_n || !s_axil_aresetn)
      bvalid_q <= 1'b0;
    else if (write_now)
      bvalid_q <= 1'b1;
    else if (b_fire)
      bvalid_q <= 1'b0;
  end

  always @(posedge clk) begin
    if (!reset_early_n || !s_axil_aresetn)
      rvalid_q <= 1'b0;
    else if (read_now)
      rvalid_q <= 1'b1;
    else if (r_fire)
      rvalid_q <= 1'b0;
  end

  // CONTROL and WINDOW
  assign degree_written = (write_data_q[3:0] == 4'd0) ? 4'd1 :
                          (write_data_q[3:0] > 4'd8) ? 4'd8 :
                          write_data_q[3:0];

  always @(posedge clk) begin
    if (!reset_n) begin
      degree_q <= 4'd1;
      window_q <= 16'h2000;
    end else if (write_now) begin
      if (write_word_q == WORD_CONTROL && write_strobe_q[0])
        degree_q <= degree_written;
      if (write_word_q == WORD_WINDOW && write_strobe_q[0])
        window_q[7:0] <= write_data_q[7:0];
      if (write_word_q == WORD_WINDOW && write_strobe_q[1])
        window_q[15:8] <= write_data_q[15:8];
    end
  end

  // Read
  always @(posedge clk) begin
    read_held_q <= read_held_next & s_axil_aresetn;
  end

  always @(posedge clk) begin
    if (ar_fire)
      read_word_q <= s_axil_araddr[7:2];
  end

  always @(*) begin
    case (read_word_q)
      WORD_ID:           read_value = BLOCK_ID;
      WORD_CONTROL:      read_value = {28'd0, degree_q};
      WORD_WINDOW:       read_value = {16'd0, window_q};
      WORD_STATUS:       read_value = {18'd0, status_list_count, 7'd0, status_ready};
      WORD_ERR_ID:       read_value = {16'd0, error_id};
      WORD_ERR_INACTIVE: read_value = {16'd0, error_inactive};
      WORD_ERR_ACTIVE:   read_value = {16'd0, error_active};
      WORD_ERR_OVERSIZE: read_value = {16'd0, error_oversize};
      WORD_ARRIVALS:     read_value = arrival_count;
      WORD_GRANTS:       read_value = grant_count;
      default:           read_value = 32'd0;
    endcase
  end

  always @(posedge clk) begin
    if (read_now)
      rdata_q <= read_value;
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready = wready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = 2'b00;
  assign s_axil_arready = arready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = 2'b00;
  assign cfg_degree = degree_q;
  assign cfg_window = window_q;

endmodule

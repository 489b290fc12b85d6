// AXI4-Lite slave on aclk that hands each access to the register block on clk.
module ifr_axil (
  input  logic        aclk,
  input  logic        aresetn,

  // AXI4-LITE
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_awaddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  s_axi_araddr,    // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // REQUEST TO THE REGISTERS
  output logic        csr_req,
  output logic        csr_write,
  output logic [5:0]  csr_addr,        // word offset
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_error,
  input  logic        csr_up
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CHANNEL TRANSFERS
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // HELD ADDRESSES AND DATA
  logic       aw_full;
  logic       w_full;
  logic       ar_full;
  logic [5:0] aw_addr;
  logic [5:0] ar_addr;

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr[7:2];
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr[7:2];
    end
    if (w_take) begin
      csr_wdata <= s_axi_wdata;
      csr_wstrb <= s_axi_wstrb;
    end
  end

  // LAUNCH
  logic idle;
  logic launch_write;
  logic launch_read;
  logic finish;

  assign idle = ~csr_req & ~s_axi_bvalid & ~s_axi_rvalid;
  assign launch_write = idle & aw_full & w_full;
  assign launch_read = idle & ar_full & ~(aw_full & w_full);
  assign finish = csr_req & csr_ack;

  // NEXT STATE
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;
  logic req_next;
  logic bvalid_next;
  logic rvalid_next;
  logic open_next;

  assign aw_full_next = (aw_full & ~launch_write) | aw_take;
  assign w_full_next = (w_full & ~launch_write) | w_take;
  assign ar_full_next = (ar_full & ~launch_read) | ar_take;
  assign req_next = (csr_req & ~csr_ack) | launch_write | launch_read;
  assign bvalid_next = (s_axi_bvalid & ~s_axi_bready) | (finish & csr_write);
  assign rvalid_next = (s_axi_rvalid & ~s_axi_rready) | (finish & ~csr_write);
  assign open_next = ~req_next & ~bvalid_next & ~rvalid_next & csr_up;

  // CONTROL REGISTERS
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      csr_req <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      csr_req <= req_next;
      s_axi_awready <= open_next & ~aw_full_next;
      s_axi_wready <= open_next & ~w_full_next;
      s_axi_arready <= open_next & ~ar_full_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // REQUEST
  always_ff @(posedge aclk) begin
    if (launch_write) begin
      csr_write <= 1'b1;
      csr_addr <= aw_addr;
    end else if (launch_read) begin
      csr_write <= 1'b0;
      csr_addr <= ar_addr;
    end
  end

  // RESPONSES
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= '0;
    end else if (finish) begin
      if (csr_write) begin
        s_axi_bresp <= csr_error ? RESP_SLVERR : RESP_OKAY;
      end else begin
        s_axi_rresp <= csr_error ? RESP_SLVERR : RESP_OKAY;
        s_axi_rdata <= csr_rdata;
      end
    end
  end

  // HANDSHAKE CHECK
  // The clk side drops ack one clk cycle after req falls, also when req falls
  // by aresetn, and the next launch is at least one aclk cycle later.
  always_ff @(posedge aclk) begin
    if (aresetn === 1'b1) begin
      assert (!(csr_ack && (launch_write || launch_read)));
    end
  end

endmodule

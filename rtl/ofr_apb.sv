module ofr_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  input  logic        test_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic        ack_seen;
  logic        core_ready;
  logic        launch;
  logic        pending;
  logic        refuse;
  logic        answered;
  logic        field_clk;
  logic        pready_reg;
  logic        pslverr_reg;
  logic [31:0] prdata_reg;

  // crossings from the core
  ofr_sync u_ack_sync (
    .clk(pclk),
    .d(ack),
    .q(ack_seen)
  );

  ofr_sync u_core_reset_sync (
    .clk(pclk),
    .d(core_rst_n),
    .q(core_ready)
  );

  // transfer state
  // apb_penable is not needed because pready is a register that can rise only after the
  // setup phase has been seen.
  assign pending = apb_psel & ~pready_reg & ~launch & ~req;
  assign refuse = ~core_ready & (pending | launch | req);
  assign answered = req & ack_seen & core_ready;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      launch <= 1'b0;
      req <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata_reg <= '0;
    end else begin
      launch <= pending & core_ready & ~ack_seen;
      req <= core_ready & (launch | (req & ~ack_seen));
      pready_reg <= refuse | answered;
      pslverr_reg <= refuse | (answered & ack_err);
      prdata_reg <= answered ? ack_rdata : '0;
    end
  end

  // request fields
  // The gate stays closed in reset so that a request still in flight to the core keeps
  // its fields through an APB reset.
  ofr_clock_gate u_field_gate (
    .clk(pclk),
    .en(launch),
    .rst_n(1'b1),
    .test_en(test_en),
    .gclk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    req_write <= apb_pwrite;
    req_addr <= apb_paddr[11:2];
    req_wdata <= apb_pwdata;
    req_strb <= apb_pstrb;
  end

  // pins
  assign apb_pready = pready_reg & apb_rst_n;
  assign apb_pslverr = pslverr_reg;
  assign apb_prdata = prdata_reg;

endmodule

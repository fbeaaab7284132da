module reset_x_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // minimum reset lengths of the specification at the nominal clocks
  localparam real CLK_PERIOD = 740.7;
  localparam real PCLK_PERIOD = 5000.0;
  localparam real CORE_RESET_MIN = 15000.0;
  localparam real APB_RESET_MIN = 20000.0;
  localparam real UNKNOWN_START = 2000.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;

  // idle inputs
  logic [255:0] s_flow_tdata = '0;
  logic s_flow_tvalid = 1'b0;
  logic s_flow_tlast = 1'b0;
  logic [8:0] s_flow_tuser = '0;
  logic [127:0] s_grad_tdata = '0;
  logic s_grad_tvalid = 1'b0;
  logic s_grad_tlast = 1'b0;
  logic [8:0] s_grad_tuser = '0;
  logic m_out_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [31:0] scan_in = '0;

  logic s_flow_tready;
  logic s_grad_tready;
  logic [255:0] m_out_tdata;
  logic m_out_tvalid;
  logic m_out_tlast;
  logic [8:0] m_out_tuser;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [31:0] scan_out;

  merapi_ofr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_flow_tdata(s_flow_tdata),
    .s_flow_tvalid(s_flow_tvalid),
    .s_flow_tlast(s_flow_tlast),
    .s_flow_tuser(s_flow_tuser),
    .s_flow_tready(s_flow_tready),
    .s_grad_tdata(s_grad_tdata),
    .s_grad_tvalid(s_grad_tvalid),
    .s_grad_tlast(s_grad_tlast),
    .s_grad_tuser(s_grad_tuser),
    .s_grad_tready(s_grad_tready),
    .m_out_tdata(m_out_tdata),
    .m_out_tvalid(m_out_tvalid),
    .m_out_tlast(m_out_tlast),
    .m_out_tuser(m_out_tuser),
    .m_out_tready(m_out_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  function automatic string unknown_outputs();
    string text;
    text = "";
    if ($isunknown(s_flow_tready)) text = {text, " s_flow_tready"};
    if ($isunknown(s_grad_tready)) text = {text, " s_grad_tready"};
    if ($isunknown(m_out_tvalid)) text = {text, " m_out_tvalid"};
    if ($isunknown(m_out_tlast)) text = {text, " m_out_tlast"};
    if ($isunknown(m_out_tuser)) text = {text, " m_out_tuser"};
    if ($isunknown(apb_pready)) text = {text, " apb_pready"};
    if ($isunknown(apb_pslverr)) text = {text, " apb_pslverr"};
    if ($isunknown(scan_out)) text = {text, " scan_out"};
    return text;
  endfunction

  int samples;
  int unknown_samples;
  bit checking;
  real core_reset_length;
  real apb_reset_length;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (unknown_outputs() != "") begin
        unknown_samples++;
        if (unknown_samples <= 5)
          $display("at %0t ps unknown:%s", $realtime, unknown_outputs());
      end
    end
  end

  initial begin
    core_reset_length = CORE_RESET_MIN;
    apb_reset_length = APB_RESET_MIN;
    void'($value$plusargs("core_reset_ps=%f", core_reset_length));
    void'($value$plusargs("apb_reset_ps=%f", apb_reset_length));

    // every register and both reset pins start unknown
    #(UNKNOWN_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      #(core_reset_length) rst_n = 1'b1;
      #(apb_reset_length) presetn = 1'b1;
      #(core_reset_length < apb_reset_length ? core_reset_length : apb_reset_length) checking = 1'b1;
    join

    // a register forced unknown after the reset must be seen at the pins
    if ($test$plusargs("force_unknown")) begin
      force dut.u_out.slot_valid_q = 2'bxx;
      #(CLK_PERIOD);
      release dut.u_out.slot_valid_q;
    end

    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("FIGURE unknown_samples %0d of %0d, resets %0.1f ns and %0.1f ns", unknown_samples, samples,
             core_reset_length / 1000.0, apb_reset_length / 1000.0);
    if (unknown_samples != 0 || samples < CHECK_CYCLES)
      $error("RESET X FAIL: %0d of %0d samples had an unknown control output", unknown_samples, samples);
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule

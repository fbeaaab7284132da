module tb_apb;

  timeunit 1ps;
  timeprecision 100fs;

  // clocks and limits
  localparam real CLK_PERIOD = 740.7;
  localparam real PCLK_PERIOD = 5000.0;
  localparam real CORE_RESET_MIN = 15000.0;
  localparam real APB_RESET_MIN = 20000.0;
  localparam int ACCESS_BOUND = 10;
  localparam int REFUSE_BOUND = 2;
  localparam int TIMEOUT = 200;
  localparam real DRIVE_DELAY = 100.0;

  // register map
  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_CTRL = 12'h004;
  localparam logic [11:0] OFFSET_STATUS = 12'h008;
  localparam logic [11:0] OFFSET_ERR_COUNT = 12'h00C;
  localparam logic [11:0] OFFSET_TILE_COUNT = 12'h010;
  localparam logic [11:0] OFFSET_CONFIG = 12'h014;
  localparam logic [11:0] OFFSET_SOR = 12'h020;
  localparam logic [11:0] OFFSET_ALPHA = 12'h024;
  localparam logic [11:0] OFFSET_BETA = 12'h028;
  localparam logic [11:0] OFFSET_EDGE_THR = 12'h02C;
  localparam logic [11:0] OFFSET_COST_TABLE = 12'h040;
  localparam logic [11:0] OFFSET_GRAD_TABLE = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h4F46_5202;
  localparam int SHADOW_WORDS = 10;

  logic [11:0] map_offsets [16] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020,
                                    12'h024, 12'h028, 12'h02C, 12'h040, 12'h044, 12'h048, 12'h04C,
                                    12'h050, 12'h054};
  logic [11:0] shadow_offsets [SHADOW_WORDS] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h040,
                                                 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054};
  logic [11:0] unmapped_offsets [9] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h03C, 12'h058,
                                        12'h100, 12'h800, 12'hFFC};

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         core_rst_n;
  logic         apb_rst_n;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         req;
  logic         req_write;
  logic [9:0]   req_addr;
  logic [31:0]  req_wdata;
  logic [3:0]   req_strb;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_err;
  logic         commit_apply = 1'b0;
  logic         frame_err = 1'b0;
  logic         tile_out = 1'b0;
  logic         busy = 1'b0;
  logic [3:0]   cfg_k;
  logic [7:0]   cfg_alpha;
  logic [23:0]  cfg_beta;
  logic [24:0]  cfg_edge_thr;
  logic [127:0] cfg_cost_table;
  logic [63:0]  cfg_grad_table;

  // clocks with a random phase between them
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    real phase;

    phase = $urandom_range(0, 49999) * 0.1;
    $display("pclk phase %0.1f ps", phase);
    #(phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // design
  ofr_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  ofr_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(1'b0),
    .rst_out_n(apb_rst_n)
  );

  ofr_apb u_apb (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .test_en(1'b0),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err)
  );

  ofr_regs u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_en(1'b0),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .commit_apply(commit_apply),
    .frame_err(frame_err),
    .tile_out(tile_out),
    .busy(busy),
    .cfg_k(cfg_k),
    .cfg_alpha(cfg_alpha),
    .cfg_beta(cfg_beta),
    .cfg_edge_thr(cfg_edge_thr),
    .cfg_cost_table(cfg_cost_table),
    .cfg_grad_table(cfg_grad_table)
  );

  // results
  int errors = 0;
  int accesses = 0;
  int worst_cycles = 0;
  int worst_refused_cycles = 0;
  int landed_but_refused = 0;
  int refused = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  // request monitor
  int launch_count = 0;
  int served_id = 0;
  int landed_id = 0;
  int landed_write_id = 0;
  realtime launch_time = 0;
  realtime core_release_time = 0;

  always @(posedge req) begin
    launch_count++;
    launch_time = $realtime;
  end

  always @(posedge core_rst_n)
    core_release_time = $realtime;

  // the random start state can show a request before the first reset has reached the core
  logic core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0)
      core_reset_seen = 1'b1;
    if (core_reset_seen && core_rst_n && u_regs.serve) begin
      if (launch_count == served_id)
        fail($sformatf("request %0d served twice", served_id));
      if (launch_time < core_release_time)
        fail($sformatf("request %0d from %0t served after the core reset ended at %0t",
                       launch_count, launch_time, core_release_time));
      served_id = launch_count;
    end
    if (core_reset_seen && core_rst_n && u_regs.respond) begin
      landed_id = served_id;
      if (req_write)
        landed_write_id = served_id;
    end
  end

  // four-phase rules
  logic ack_seen_before = 1'b1;
  logic apb_reset_seen = 1'b0;

  always @(posedge req) begin
    if (apb_reset_seen && core_reset_seen && ack === 1'b1)
      fail("request raised while ack is high");
  end

  always @(posedge pclk) begin
    if (apb_rst_n === 1'b0)
      apb_reset_seen = 1'b1;
    if (apb_reset_seen && apb_rst_n && u_apb.launch && ack_seen_before)
      fail("request launched while the synchronised ack was high");
    ack_seen_before = u_apb.ack_seen;
  end

  // a waiting access completes in the cycle after the bridge sees the core reset
  logic refusal_due = 1'b0;

  always @(posedge pclk) begin
    if (refusal_due && apb_rst_n && !apb_pready)
      fail("access not refused in the cycle after the core reset was seen");
    refusal_due = apb_reset_seen && apb_rst_n && !u_apb.core_ready && u_apb.req;
  end

  // the active set changes only on a commit or a core reset
  logic [252:0] active_before;
  logic copy_before = 1'b0;
  logic active_reset_before = 1'b1;

  always @(posedge clk) begin
    logic [252:0] active;

    active = {cfg_k, cfg_alpha, cfg_beta, cfg_edge_thr, cfg_cost_table, cfg_grad_table};
    if (active !== active_before && !copy_before && !active_reset_before)
      fail("active set changed without a commit");
    active_before = active;
    copy_before = u_regs.copy;
    active_reset_before = !core_rst_n;
  end

  // lane count of the build, given by the run and not taken from the package
  int lanes = 0;

  initial begin
    if (!$value$plusargs("lanes=%d", lanes) || lanes < 1 || lanes > 15)
      fail("no lane count given (+lanes=N)");
  end

  // register model
  logic [3:0] model_k;
  logic [7:0] model_alpha;
  logic [23:0] model_beta;
  logic [24:0] model_edge_thr;
  logic [127:0] model_cost_table;
  logic [63:0] model_grad_table;
  logic [252:0] model_active;
  logic model_pending;
  logic model_frame_error;
  logic [15:0] model_err_count;
  logic [31:0] model_tile_count;

  function automatic logic [252:0] model_shadow();
    return {model_k, model_alpha, model_beta, model_edge_thr, model_cost_table, model_grad_table};
  endfunction

  function automatic void model_reset();
    model_k = 4'h8;
    model_alpha = 8'h03;
    model_beta = 24'h80;
    model_edge_thr = 25'h400;
    for (int i = 0; i < 16; i++)
      model_cost_table[8*i +: 8] = 8'(255 - 16 * i);
    for (int i = 0; i < 16; i++)
      model_grad_table[4*i +: 4] = 4'(15 - i);
    model_active = model_shadow();
    model_pending = 1'b0;
    model_frame_error = 1'b0;
    model_err_count = '0;
    model_tile_count = '0;
  endfunction

  function automatic logic mapped(input logic [11:0] offset);
    logic [11:0] word;

    word = {offset[11:2], 2'b00};
    return word inside {OFFSET_ID, OFFSET_CTRL, OFFSET_STATUS, OFFSET_ERR_COUNT,
                        OFFSET_TILE_COUNT, OFFSET_CONFIG, OFFSET_SOR, OFFSET_ALPHA, OFFSET_BETA,
                        OFFSET_EDGE_THR, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054};
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] offset);
    logic [11:0] word;

    word = {offset[11:2], 2'b00};
    case (word)
      OFFSET_ID: return ID_VALUE;
      OFFSET_CTRL: return {31'b0, model_pending};
      OFFSET_STATUS: return {29'b0, model_frame_error, model_pending, busy};
      OFFSET_ERR_COUNT: return {16'b0, model_err_count};
      OFFSET_TILE_COUNT: return model_tile_count;
      OFFSET_CONFIG: return {28'b0, 4'(lanes)};
      OFFSET_SOR: return {28'b0, model_k};
      OFFSET_ALPHA: return {24'b0, model_alpha};
      OFFSET_BETA: return {8'b0, model_beta};
      OFFSET_EDGE_THR: return {7'b0, model_edge_thr};
      12'h040, 12'h044, 12'h048, 12'h04C: return model_cost_table[32*word[3:2] +: 32];
      12'h050, 12'h054: return model_grad_table[32*word[2] +: 32];
      default: return '0;
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] offset, input logic [31:0] data,
                                      input logic [3:0] strb);
    logic [11:0] word;
    logic [31:0] merged;

    word = {offset[11:2], 2'b00};
    merged = model_read(offset);
    for (int b = 0; b < 4; b++) begin
      if (strb[b])
        merged[8*b +: 8] = data[8*b +: 8];
    end
    case (word)
      OFFSET_CTRL: if (strb[0] && data[0]) model_pending = 1'b1;
      OFFSET_STATUS: if (strb[0] && data[2]) model_frame_error = 1'b0;
      OFFSET_SOR: model_k = merged[3:0];
      OFFSET_ALPHA: model_alpha = merged[7:0];
      OFFSET_BETA: model_beta = merged[23:0];
      OFFSET_EDGE_THR: model_edge_thr = merged[24:0];
      12'h040, 12'h044, 12'h048, 12'h04C: model_cost_table[32*word[3:2] +: 32] = merged;
      12'h050, 12'h054: model_grad_table[32*word[2] +: 32] = merged;
      default: ;
    endcase
  endfunction

  // APB master
  // Inputs change a short delay after the sampling edge, because nonblocking assignments in
  // an initial block become blocking in one of the simulators. The master drops the transfer
  // when presetn is low at an edge, as a master in reset would.
  task automatic apb_access(input logic write, input logic [11:0] offset, input logic [31:0] data,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic err,
                            output int cycles, output logic aborted, output logic landed);
    int launches_before;

    launches_before = launch_count;
    cycles = 0;
    aborted = 1'b0;
    err = 1'b0;
    rdata = '0;
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = offset;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strb : 4'b0000;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #(DRIVE_DELAY);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        cycles++;
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          err = apb_pslverr;
          break;
        end
        if (cycles == TIMEOUT) begin
          fail($sformatf("access to %h not answered in %0d cycles", offset, TIMEOUT));
          aborted = 1'b1;
          break;
        end
      end
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    landed = landed_id > launches_before;

    // completion rules
    if (!aborted) begin
      accesses++;
      if (cycles > worst_cycles)
        worst_cycles = cycles;
      if (!err && !landed)
        fail($sformatf("access to %h completed without error but was never served", offset));
      if (err && landed && mapped(offset))
        landed_but_refused++;
      if (err && mapped(offset) && !landed)
        refused++;
      if (err && rdata != '0)
        fail($sformatf("error response to %h with read data %h", offset, rdata));
      if (!err && write && rdata != '0)
        fail($sformatf("write to %h returned read data %h", offset, rdata));
      if (cycles > ACCESS_BOUND)
        fail($sformatf("access to %h took %0d cycles", offset, cycles));
    end
  endtask

  task automatic write_check(input logic [11:0] offset, input logic [31:0] data,
                             input logic [3:0] strb);
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;

    apb_access(1'b1, offset, data, strb, rdata, err, cycles, aborted, landed);
    if (err != !mapped(offset))
      fail($sformatf("write to %h: error %b, expected %b", offset, err, !mapped(offset)));
    if (!err)
      model_write(offset, data, strb);
  endtask

  task automatic read_check(input logic [11:0] offset);
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;

    apb_access(1'b0, offset, '0, 4'b0000, rdata, err, cycles, aborted, landed);
    if (err != !mapped(offset))
      fail($sformatf("read of %h: error %b, expected %b", offset, err, !mapped(offset)));
    if (rdata !== model_read(offset))
      fail($sformatf("read of %h: %h, expected %h", offset, rdata, model_read(offset)));
  endtask

  task automatic check_all();
    foreach (map_offsets[i])
      read_check(map_offsets[i]);
    if ({cfg_k, cfg_alpha, cfg_beta, cfg_edge_thr, cfg_cost_table, cfg_grad_table} !== model_active)
      fail("active set differs from the model");
  endtask

  // core-side stimulus
  task automatic pulse_frame_err(input int count);
    @(posedge clk);
    #(DRIVE_DELAY);
    frame_err = 1'b1;
    repeat (count)
      @(posedge clk);
    #(DRIVE_DELAY);
    frame_err = 1'b0;
    @(posedge clk);
  endtask

  task automatic pulse_tile_out(input int count);
    @(posedge clk);
    #(DRIVE_DELAY);
    tile_out = 1'b1;
    repeat (count)
      @(posedge clk);
    #(DRIVE_DELAY);
    tile_out = 1'b0;
    @(posedge clk);
  endtask

  task automatic pulse_commit_apply();
    @(posedge clk);
    #(DRIVE_DELAY);
    commit_apply = 1'b1;
    @(posedge clk);
    #(DRIVE_DELAY);
    commit_apply = 1'b0;
    @(posedge clk);
  endtask

  task automatic idle(input int count);
    repeat (count)
      @(posedge pclk);
  endtask

  // sweeps
  task automatic core_reset_sweep(input real length, input int offsets, input logic write);
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;
    logic [11:0] target;
    logic [31:0] value;

    for (int k = 0; k < offsets; k++) begin
      target = shadow_offsets[k % SHADOW_WORDS];
      value = $urandom;
      write_check(target, ~model_read(target), 4'b1111);
      idle(2);
      fork
        apb_access(write, target, value, 4'b1111, rdata, err, cycles, aborted, landed);
        begin
          #(k * CLK_PERIOD + $urandom_range(0, 7406) * 0.1);
          rst_n = 1'b0;
          #(length);
          rst_n = 1'b1;
        end
      join
      if (aborted)
        fail("access aborted in a core reset sweep");
      if (!write && !err && rdata !== model_read(target))
        fail($sformatf("read at offset %0d: %h, expected %h", k, rdata, model_read(target)));
      if (err && cycles > worst_refused_cycles)
        worst_refused_cycles = cycles;
      model_reset();
      wait (core_rst_n);
      idle(4);
      check_all();
      write_check(target, value, 4'b1111);
      read_check(target);
    end
  endtask

  // access started at a pclk offset from the end of a core reset
  task automatic core_release_sweep();
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;
    logic [11:0] target;
    logic [31:0] value;

    for (int d = -4; d <= 6; d++) begin
      target = shadow_offsets[(d + 4) % SHADOW_WORDS];
      value = $urandom;
      #($urandom_range(0, 7406) * 0.1);
      rst_n = 1'b0;
      #(CORE_RESET_MIN + $urandom_range(0, 7406) * 0.1);
      if (d < 0) begin
        @(posedge pclk);
        repeat (-d - 1)
          @(posedge pclk);
        fork
          apb_access(1'b1, target, value, 4'b1111, rdata, err, cycles, aborted, landed);
          begin
            #(-d * PCLK_PERIOD - 1000.0);
            rst_n = 1'b1;
          end
        join
      end else begin
        rst_n = 1'b1;
        repeat (d)
          @(posedge pclk);
        apb_access(1'b1, target, value, 4'b1111, rdata, err, cycles, aborted, landed);
      end
      model_reset();
      if (!err)
        model_write(target, value, 4'b1111);
      if (d == 0 && !err)
        $display("access in the first pclk cycle after the core reset answered without error");
      idle(4);
      check_all();
    end
  endtask

  task automatic apb_reset_sweep(input int offsets);
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [31:0] after;
    int launches_before;
    logic served;
    logic [31:0] expected;

    for (int j = 0; j < offsets; j++) begin
      target = shadow_offsets[j % SHADOW_WORDS];
      old_value = model_read(target);
      value = $urandom;
      model_write(target, value, 4'b1111);
      new_value = model_read(target);
      model_write(target, old_value, 4'b1111);
      launches_before = launch_count;
      fork
        apb_access(1'b1, target, value, 4'b1111, rdata, err, cycles, aborted, landed);
        begin
          #(j * PCLK_PERIOD / 2.0 + $urandom_range(0, 49999) * 0.1);
          presetn = 1'b0;
          #(APB_RESET_MIN);
          presetn = 1'b1;
        end
      join
      if (!aborted && err)
        fail("write refused around an APB reset");

      // first access in the first cycle after the reset ends
      // The write may still land after the reset, so its outcome is taken after the read.
      apb_access(1'b0, target, '0, 4'b0000, after, err, cycles, aborted, landed);
      if (err || aborted)
        fail("first access after an APB reset failed");
      served = landed_write_id > launches_before;
      expected = served ? new_value : old_value;
      if (after !== expected)
        fail($sformatf("APB reset sweep %0d: %h holds %h, expected %h", j, target, after,
                       expected));
      if (served)
        model_write(target, value, 4'b1111);
      check_all();
    end
  endtask

  task automatic both_reset_sweep(input int offsets);
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;
    logic [11:0] target;
    logic [31:0] value;
    real skew;

    for (int j = 0; j < offsets; j++) begin
      target = shadow_offsets[j % SHADOW_WORDS];
      write_check(target, ~model_read(target), 4'b1111);
      value = $urandom;
      skew = $urandom_range(0, 99999) * 0.1 - 5000.0;
      fork
        apb_access(1'b1, target, value, 4'b1111, rdata, err, cycles, aborted, landed);
        begin
          #(j * PCLK_PERIOD / 2.0 + $urandom_range(0, 49999) * 0.1);
          presetn = 1'b0;
          #(APB_RESET_MIN);
          presetn = 1'b1;
        end
        begin
          #(j * PCLK_PERIOD / 2.0 + 5000.0 + skew);
          rst_n = 1'b0;
          #(CORE_RESET_MIN);
          rst_n = 1'b1;
        end
      join
      model_reset();
      write_check_after_reset(target, value);
      idle(4);
      check_all();
    end
  endtask

  // first access after both resets: refused until the bridge sees the core out of reset
  task automatic write_check_after_reset(input logic [11:0] target, input logic [31:0] value);
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;
    int tries;

    tries = 0;
    do begin
      apb_access(1'b1, target, value, 4'b1111, rdata, err, cycles, aborted, landed);
      tries++;
    end while ((err || aborted) && tries < 20);
    if (err || aborted)
      fail("no access answered after the resets");
    model_write(target, value, 4'b1111);
  endtask

  // directed cases
  initial begin
    logic [31:0] rdata;
    logic err;
    int cycles;
    logic aborted;
    logic landed;
    logic [252:0] staged;

    model_reset();

    // both resets at their minimum length from the start state
    fork
      #(CORE_RESET_MIN) rst_n = 1'b1;
      #(APB_RESET_MIN) presetn = 1'b1;
    join
    write_check_after_reset(OFFSET_ALPHA, 32'h0000_00A5);
    idle(2);
    if ($isunknown({apb_pready, apb_pslverr, apb_prdata, req, ack, cfg_k, cfg_alpha, cfg_beta,
                    cfg_edge_thr, cfg_cost_table, cfg_grad_table}))
      fail("unknown output after reset");
    check_all();
    $display("reset values checked, %0d lanes", lanes);

    // every shadow register with every strobe pattern
    foreach (shadow_offsets[i]) begin
      for (int strb = 0; strb < 16; strb++) begin
        write_check(shadow_offsets[i], $urandom, 4'(strb));
        read_check(shadow_offsets[i]);
      end
    end
    read_check(12'h021);
    write_check(12'h02B, 32'h1234_5678, 4'b0011);
    read_check(12'h028);
    check_all();
    $display("shadow registers checked");

    // read-only registers ignore writes
    write_check(OFFSET_ID, 32'hFFFF_FFFF, 4'b1111);
    write_check(OFFSET_ERR_COUNT, 32'hFFFF_FFFF, 4'b1111);
    write_check(OFFSET_TILE_COUNT, 32'hFFFF_FFFF, 4'b1111);
    for (int strb = 1; strb < 16; strb++) begin
      write_check(OFFSET_CONFIG, $urandom, 4'(strb));
      read_check(OFFSET_CONFIG);
    end
    write_check(OFFSET_CONFIG, ~{28'b0, 4'(lanes)}, 4'b1111);
    write_check(OFFSET_CTRL, 32'hFFFF_FFFE, 4'b1111);
    write_check(OFFSET_STATUS, 32'hFFFF_FFFB, 4'b1111);
    check_all();

    // unmapped offsets
    foreach (unmapped_offsets[i]) begin
      write_check(unmapped_offsets[i], 32'hFFFF_FFFF, 4'b1111);
      read_check(unmapped_offsets[i]);
    end
    check_all();
    $display("unmapped offsets checked");

    // busy follows its input
    busy = 1'b1;
    idle(1);
    read_check(OFFSET_STATUS);
    busy = 1'b0;
    idle(1);
    read_check(OFFSET_STATUS);

    // frame error, write one to clear
    pulse_frame_err(1);
    model_frame_error = 1'b1;
    model_err_count++;
    read_check(OFFSET_STATUS);
    write_check(OFFSET_STATUS, 32'h0000_0000, 4'b1111);
    read_check(OFFSET_STATUS);
    write_check(OFFSET_STATUS, 32'h0000_0004, 4'b1110);
    read_check(OFFSET_STATUS);
    write_check(OFFSET_STATUS, 32'h0000_0004, 4'b0001);
    read_check(OFFSET_STATUS);
    if (model_frame_error)
      fail("frame error not cleared in the model");

    // an error in the cycle of its clear stays set
    fork
      write_check(OFFSET_STATUS, 32'h0000_0004, 4'b0001);
      begin
        @(posedge clk iff u_regs.serve);
        #(DRIVE_DELAY);
        frame_err = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        frame_err = 1'b0;
      end
    join
    model_frame_error = 1'b1;
    model_err_count++;
    read_check(OFFSET_STATUS);
    write_check(OFFSET_STATUS, 32'h0000_0004, 4'b0001);
    read_check(OFFSET_STATUS);
    $display("status checked");

    // error count saturates
    pulse_frame_err(2);
    model_err_count += 2;
    read_check(OFFSET_ERR_COUNT);
    pulse_frame_err(65530);
    model_err_count = 16'hFFFE;
    model_frame_error = 1'b1;
    read_check(OFFSET_ERR_COUNT);
    pulse_frame_err(1);
    model_err_count = 16'hFFFF;
    read_check(OFFSET_ERR_COUNT);
    pulse_frame_err(7);
    read_check(OFFSET_ERR_COUNT);
    read_check(OFFSET_STATUS);
    $display("error count checked");

    // tile count wraps
    pulse_tile_out(5);
    model_tile_count = 5;
    read_check(OFFSET_TILE_COUNT);
    @(posedge clk);
    force u_regs.tile_count = 32'hFFFF_FFFE;
    @(posedge clk);
    release u_regs.tile_count;
    pulse_tile_out(3);
    model_tile_count = 32'h0000_0001;
    read_check(OFFSET_TILE_COUNT);
    $display("tile count checked");

    // commit: the active set changes only on commit_apply with a commit pending
    foreach (shadow_offsets[i])
      write_check(shadow_offsets[i], $urandom, 4'b1111);
    staged = model_shadow();
    idle(2);
    check_all();
    pulse_commit_apply();
    idle(2);
    check_all();
    write_check(OFFSET_CTRL, 32'h0000_0001, 4'b1110);
    read_check(OFFSET_CTRL);
    write_check(OFFSET_CTRL, 32'h0000_0001, 4'b0001);
    read_check(OFFSET_CTRL);
    read_check(OFFSET_STATUS);
    idle(20);
    check_all();
    pulse_commit_apply();
    model_active = staged;
    model_pending = 1'b0;
    check_all();
    write_check(OFFSET_BETA, 32'h00AB_CDEF, 4'b1111);
    check_all();
    pulse_commit_apply();
    check_all();
    write_check(OFFSET_CTRL, 32'h0000_0001, 4'b1111);
    pulse_commit_apply();
    model_active = model_shadow();
    model_pending = 1'b0;
    check_all();

    // a commit request in the cycle of commit_apply waits for the next tile
    write_check(OFFSET_ALPHA, 32'h0000_0077, 4'b0001);
    fork
      write_check(OFFSET_CTRL, 32'h0000_0001, 4'b0001);
      begin
        @(posedge clk iff u_regs.serve);
        #(DRIVE_DELAY);
        commit_apply = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        commit_apply = 1'b0;
      end
    join
    check_all();
    pulse_commit_apply();
    model_active = model_shadow();
    model_pending = 1'b0;
    check_all();
    $display("commit checked");

    // core reset across a write and a read, at the minimum length and longer
    core_reset_sweep(CORE_RESET_MIN, 64, 1'b1);
    $display("core reset sweep over a write checked");
    core_reset_sweep(CORE_RESET_MIN, 64, 1'b0);
    $display("core reset sweep over a read checked");
    core_reset_sweep(20.0 * PCLK_PERIOD, 64, 1'b1);
    $display("long core reset sweep checked");
    core_release_sweep();
    $display("core release sweep checked");

    // access while the bridge sees the core in reset
    @(posedge pclk);
    rst_n = 1'b0;
    idle(5);
    for (int i = 0; i < 4; i++) begin
      apb_access(i[0], OFFSET_SOR, 32'h5, 4'b1111, rdata, err, cycles, aborted, landed);
      if (!err || cycles > REFUSE_BOUND)
        fail($sformatf("access in core reset: error %b after %0d cycles", err, cycles));
      if (cycles > worst_refused_cycles)
        worst_refused_cycles = cycles;
    end
    rst_n = 1'b1;
    model_reset();
    idle(6);
    check_all();
    $display("accesses during a core reset checked");

    // APB reset alone
    apb_reset_sweep(20);
    $display("APB reset sweep checked");

    // both resets together
    both_reset_sweep(12);
    $display("combined reset sweep checked");

    // commit state survives an APB reset
    write_check(OFFSET_CTRL, 32'h1, 4'b0001);
    @(posedge pclk);
    presetn = 1'b0;
    #(APB_RESET_MIN);
    presetn = 1'b1;
    @(posedge pclk);
    check_all();

    $display("accesses %0d, worst access %0d pclk cycles, worst refused access %0d",
             accesses, worst_cycles, worst_refused_cycles);
    $display("refused without effect %0d, served then refused %0d", refused,
             landed_but_refused);
    if (errors != 0)
      $fatal(1, "tb_apb: %0d errors", errors);
    $display("tb_apb: PASS");
    $finish;
  end

endmodule

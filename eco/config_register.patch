--- a/rtl/ofr_regs.sv
+++ b/rtl/ofr_regs.sv
@@ -1,4 +1,6 @@
-module ofr_regs (
+module ofr_regs
+  import ofr_pkg::*;
+(
   input  logic         clk,
   input  logic         core_rst_n,
   input  logic         test_en,
@@ -28,6 +30,7 @@
   localparam logic [11:0] OFFSET_STATUS = 12'h008;
   localparam logic [11:0] OFFSET_ERR_COUNT = 12'h00C;
   localparam logic [11:0] OFFSET_TILE_COUNT = 12'h010;
+  localparam logic [11:0] OFFSET_CONFIG = 12'h014;
   localparam logic [11:0] OFFSET_SOR = 12'h020;
   localparam logic [11:0] OFFSET_ALPHA = 12'h024;
   localparam logic [11:0] OFFSET_BETA = 12'h028;
@@ -37,6 +40,7 @@
 
   // reset values
   localparam logic [31:0] ID_VALUE = 32'h4F46_5201;
+  localparam logic [31:0] ID_VALUE_2_1 = 32'h4F46_5202;
   localparam logic [3:0] RESET_K = 4'h8;
   localparam logic [7:0] RESET_ALPHA = 8'h03;
   localparam logic [23:0] RESET_BETA = 24'h00_0080;
@@ -61,6 +65,8 @@
   logic [1:0]   hit_grad;
   logic         mapped;
   logic [31:0]  read_value;
+  logic         hit_config;
+  logic [31:0]  ack_value;
   logic [31:0]  byte_mask;
   logic [31:0]  write_value;
   logic         write_sor;
@@ -109,6 +115,7 @@
   assign hit_status = req_addr == OFFSET_STATUS[11:2];
   assign hit_err_count = req_addr == OFFSET_ERR_COUNT[11:2];
   assign hit_tile_count = req_addr == OFFSET_TILE_COUNT[11:2];
+  assign hit_config = req_addr == OFFSET_CONFIG[11:2];
   assign hit_sor = req_addr == OFFSET_SOR[11:2];
   assign hit_alpha = req_addr == OFFSET_ALPHA[11:2];
   assign hit_beta = req_addr == OFFSET_BETA[11:2];
@@ -210,9 +217,19 @@
     .gclk(response_clk)
   );
 
+  // The ID revision and CONFIG join the read data only where it is captured. read_value and mapped
+  // stay as released, because write_value merges read_value into every shadow register.
+  always_comb begin
+    ack_value = read_value;
+    if (hit_id)
+      ack_value = ID_VALUE_2_1;
+    if (hit_config)
+      ack_value[3:0] = 4'(LANES);
+  end
+
   always_ff @(posedge response_clk) begin
-    ack_rdata <= req_write ? '0 : read_value;
-    ack_err <= ~mapped;
+    ack_rdata <= req_write ? '0 : ack_value;
+    ack_err <= ~(mapped | hit_config);
   end
 
   // commit and status flags
--- a/tb/merapi_ofr_tb.sv
+++ b/tb/merapi_ofr_tb.sv
@@ -30,10 +30,11 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_ERR_COUNT = 12'h00C;
   localparam logic [11:0] ADDR_TILE_COUNT = 12'h010;
+  localparam logic [11:0] ADDR_CONFIG = 12'h014;
   localparam logic [11:0] ADDR_SOR = 12'h020;
   localparam logic [11:0] ADDR_ALPHA = 12'h024;
   localparam logic [11:0] ADDR_BETA = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4F46_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4F46_5202;
 
   localparam int WORD_SOR = 0;
   localparam int WORD_ALPHA = 1;
@@ -269,7 +270,7 @@
     logic [11:0] word;
     word = {address[11:2], 2'b00};
     return word == ADDR_ID || word == ADDR_CTRL || word == ADDR_STATUS || word == ADDR_ERR_COUNT
-           || word == ADDR_TILE_COUNT || config_word(address) >= 0;
+           || word == ADDR_TILE_COUNT || word == ADDR_CONFIG || config_word(address) >= 0;
   endfunction
 
   function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
@@ -1007,6 +1008,7 @@
         end
         ADDR_ERR_COUNT: return 32'(model_errors);
         ADDR_TILE_COUNT: return 32'(model_tile_count);
+        ADDR_CONFIG: return 32'(LANES);
         default: return '0;
       endcase
     endfunction
@@ -1024,6 +1026,7 @@
 
     static task automatic check_registers(input int busy);
       apb_check(ADDR_ID, busy);
+      apb_check(ADDR_CONFIG, busy);
       apb_check(ADDR_CTRL, busy);
       apb_check(ADDR_STATUS, busy);
       apb_check(ADDR_ERR_COUNT, busy);
@@ -1032,6 +1035,34 @@
         apb_check(config_address[i], busy);
     endtask
 
+    // Software that reads too early after a core reset gets PSLVERR and 0, as from a release 2.0 block,
+    // so each register is read again until an answer is served, and that answer is checked.
+    static task automatic check_served(input logic [11:0] address);
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [31:0] mask;
+      bit error;
+      int attempt;
+      attempt = 0;
+      do begin
+        apb_read(address, data, error);
+        if (error && data != 0)
+          fail($sformatf("read of %h answered PSLVERR with data %h", address, data));
+        attempt++;
+      end while (error && attempt < 8);
+      value = expected_register(address, -1, mask);
+      if (error)
+        fail($sformatf("%h answered PSLVERR to %0d reads after a reset", address, attempt));
+      else if ((data & mask) != (value & mask))
+        fail($sformatf("first served read of %h after a reset returned %h, expected %h", address, data, value));
+    endtask
+
+    // identity in the first accesses served after a reset
+    static task automatic check_identity();
+      check_served(ADDR_ID);
+      check_served(ADDR_CONFIG);
+    endtask
+
     // retries cover PSLVERR while the bridge still sees the end of a core reset
     static task automatic apb_write_retry(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
       bit error;
@@ -1526,6 +1557,7 @@
       value = ~reset_value(WORD_ALPHA) & config_mask[WORD_ALPHA];
       apb_immediate = 1'b1;
       apb_write(ADDR_ALPHA, value, 4'hF, write_error);
+      check_identity();
       repeat (10) @(negedge pclk);
       apb_read(ADDR_ALPHA, data, error);
       if (error)
@@ -1617,6 +1649,7 @@
         end
       join
       done_time = apb_done_time;
+      check_identity();
       repeat (12) @(negedge pclk);
       apb_read(ADDR_BETA, data, read_error);
       if (read_error)
@@ -1683,8 +1716,15 @@
       apb_access(1'b0, ADDR_STATUS, '0, '0, data, error, cycles, aborted);
       if (!error)
         fail("read of STATUS during a core reset completed without PSLVERR");
+      apb_access(1'b0, ADDR_CONFIG, '0, '0, data, error, cycles, aborted);
+      if (!error || data != 0)
+        fail($sformatf("read of CONFIG during a core reset: PSLVERR %b, data %h", error, data));
       apb_bound = APB_BOUND;
+
+      // identity read from the first pclk cycle after the release, through the PSLVERR answers
       core_reset_release(1'b1);
+      apb_immediate = 1'b1;
+      check_identity();
       repeat (12) @(negedge pclk);
       model_registers_reset();
       check_registers(0);
@@ -1707,8 +1747,9 @@
           presetn = 1'b1;
           apb_bound = APB_BOUND + 2;
           apb_immediate = 1'b1;
-          apb_read(ADDR_ALPHA, data, error);
+          check_identity();
           apb_bound = APB_BOUND;
+          apb_read(ADDR_ALPHA, data, error);
         end
       join
       if (error || (data != old_value && data != new_value))
@@ -1723,7 +1764,7 @@
       apb_reset(6);
       apb_immediate = 1'b1;
       apb_bound = APB_BOUND + 2;
-      apb_check(ADDR_ID, -1);
+      check_identity();
       apb_bound = APB_BOUND;
       wait_received(2, 2 * TILE_TIMEOUT);
       wait_idle(2000);
@@ -1841,8 +1882,8 @@
       logic [31:0] value;
       logic [3:0] strobe;
       bit error;
-      logic [11:0] unmapped [12] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h058,
-                                     12'h05C, 12'h100, 12'h800, 12'hFFC};
+      logic [11:0] unmapped [11] = '{12'h018, 12'h01C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h058, 12'h05C,
+                                     12'h100, 12'h800, 12'hFFC};
       tile_t bad;
       set_watchdog(2, 30000 + 9 * SATURATING_ERRORS);
       old_set = case_index("config_old");
@@ -1851,8 +1892,10 @@
 
       // reset values, and the low address bits ignored
       check_registers(0);
-      for (int low = 1; low < 4; low++)
+      for (int low = 1; low < 4; low++) begin
         apb_check(ADDR_ID | 12'(low), 0);
+        apb_check(ADDR_CONFIG | 12'(low), 0);
+      end
 
       // strobes and field widths
       for (int i = 0; i < CONFIG_WORDS; i++) begin
@@ -1872,6 +1915,12 @@
         apb_check(unmapped[i], 0);
       end
 
+      // CONFIG takes writes without PSLVERR and keeps the lane count
+      for (int trial = 0; trial < 4; trial++) begin
+        apb_write(ADDR_CONFIG | 12'(trial), $urandom, 4'hF, error);
+        apb_check(ADDR_CONFIG, 0);
+      end
+
       // read-only registers ignore writes
       apb_write(ADDR_ID, 32'h1234_5678, 4'hF, error);
       apb_write(ADDR_ERR_COUNT, 32'hFFFF, 4'hF, error);
@@ -2079,7 +2128,7 @@
       apb_reset(4);
       apb_immediate = 1'b1;
       apb_bound = APB_BOUND + 2;
-      apb_check(ADDR_ID, -1);
+      check_identity();
       apb_bound = APB_BOUND;
       if (kind >= 0 && tiles_received != 0)
         fail($sformatf("%s: the tile finished before the core reset", label));
@@ -2094,6 +2143,7 @@
       value = ~reset_value(WORD_ALPHA) & config_mask[WORD_ALPHA];
       apb_immediate = 1'b1;
       apb_write(ADDR_ALPHA, value, 4'hF, write_error);
+      check_identity();
       repeat (10) @(negedge pclk);
       apb_read(ADDR_ALPHA, data, error);
       if (error || data != (write_error ? reset_value(WORD_ALPHA) : value))
@@ -2144,7 +2194,7 @@
       apb_reset(4);
       apb_immediate = 1'b1;
       apb_bound = APB_BOUND + 2;
-      apb_check(ADDR_ID, -1);
+      check_identity();
       apb_bound = APB_BOUND;
       wait_received(1, TILE_TIMEOUT);
       wait_idle(2000);

--- rtl/register_bank.sv
+++ rtl/register_bank.sv
@@ -28,7 +28,7 @@
   localparam logic [9:0] SCORE_LIMIT_WORD = 10'h002;
   localparam logic [9:0] SNAPSHOT_WORD = 10'h003;
   localparam logic [9:0] STATUS_WORD = 10'h004;
-  localparam logic [31:0] ID_VALUE = {16'h1FEC, 8'h01, 8'(ifec_pkg::TEST_PATTERNS)};
+  localparam logic [31:0] ID_VALUE = {16'h1FEC, 8'h02, 8'(ifec_pkg::TEST_PATTERNS)};
 
   logic                                 core_in_reset;
   logic                                 configured;
@@ -42,6 +42,7 @@
   logic                                 snapshot_in_flight;
   logic                                 snapshot_done;
   logic                                 snapshot_refused;
+  logic                                 refused_flag;
   logic                                 counter_word;
   logic [2:0][47:0]                     lane_holding;
   logic                                 known;
@@ -164,7 +165,7 @@
         ID_WORD: read_value = ID_VALUE;
         LANE_MAP_WORD: read_value = {24'd0, lane_map};
         SCORE_LIMIT_WORD: read_value = {{(32 - ifec_pkg::SCORE_BITS){1'b0}}, score_limit};
-        STATUS_WORD: read_value = {29'd0, configured, config_pending || command_busy, core_in_reset};
+        STATUS_WORD: read_value = {28'd0, refused_flag, configured, config_pending || command_busy, core_in_reset};
         default: read_value = '0;
       endcase
     end
@@ -179,6 +180,16 @@
     end
   end
 
+  // The flag follows the registered response to a SNAPSHOT write, whose address and direction the ring holds
+  // until the response returns, so it reads no signal of the core domain.
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      refused_flag <= 1'b0;
+    end else if (response_valid && request_write && request_address == SNAPSHOT_WORD) begin
+      refused_flag <= response_error;
+    end
+  end
+
   always_ff @(posedge hclk) begin
     response_error <= snapshot_done ? !command_reply : snapshot_refused || request_error;
     response_rdata <= (snapshot_done || snapshot_refused || request_write || request_error) ? 32'd0 : read_value;

--- tb/reset_x_tb.sv
+++ tb/reset_x_tb.sv
@@ -128,6 +128,8 @@
   int errors = 0;
   int core_checked = 0;
   int hclk_checked = 0;
+  bit status_checked = 0;
+  logic [31:0] hrdata_status;
 
   task automatic report_unknown(input string clock, input string name, input logic value);
     errors++;
@@ -214,6 +216,13 @@
     repeat (4) @(posedge hclk);
     ahb_access(1'b1, 12'h004, 32'h0000_001B);
     ahb_access(1'b0, 12'h010, 32'h0);
+    // STATUS known, with the refused flag clear after hresetn
+    if ($isunknown(hrdata) || hrdata[3] !== 1'b0) begin
+      errors++;
+      $display("reset x: STATUS reads %b at %.3f ns", hrdata, $realtime);
+    end
+    hrdata_status = hrdata;
+    status_checked = 1;
   end
 `endif
 
@@ -242,6 +251,8 @@
     if (!unknown_before_reset) $fatal(1, "reset x: no control output was unknown before reset, so the start was not unknown");
     if (!beats_seen) $fatal(1, "reset x: no beat left the outputs, so the traffic part did not run");
 `ifdef RESET_TOP
+    if (!status_checked) $fatal(1, "reset x: the STATUS read did not complete");
+    $display("reset x: STATUS reads %08h after reset", hrdata_status);
     $display("reset x: every control output known after reset, in %0d core_clk and %0d hclk cycles", core_checked, hclk_checked);
 `else
     $display("reset x: every control output known after reset, in %0d core_clk cycles", core_checked);

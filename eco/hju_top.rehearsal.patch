Top REVISION 0x12 for the rehearsal, in the RTL and in the bench's expected value

--- a/rtl/hju_top.sv
+++ b/rtl/hju_top.sv
@@ -1,7 +1,7 @@
 // Hash join unit top
 
 module hju_top #(
-  parameter logic [7:0] REVISION = 8'h11
+  parameter logic [7:0] REVISION = 8'h12
 ) (
   input  logic         clk,
   input  logic         rst_n,
--- a/tb/hju_top_tb.sv
+++ b/tb/hju_top_tb.sv
@@ -16 +16 @@
-  localparam logic [7:0] TOP_REVISION = 8'h11;
+  localparam logic [7:0] TOP_REVISION = 8'h12;

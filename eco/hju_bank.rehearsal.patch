Bank REVISION 0x12 for the rehearsal, in the RTL and in the bench's expected value

--- a/rtl/hju_bank.sv
+++ b/rtl/hju_bank.sv
@@ -2,7 +2,7 @@
 
 module hju_bank #(
   parameter int QUEUE_DEPTH = 12,
-  parameter logic [7:0] REVISION = 8'h11
+  parameter logic [7:0] REVISION = 8'h12
 ) (
   input  logic         clk,
   input  logic         rst_n,
--- a/tb/hju_top_tb.sv
+++ b/tb/hju_top_tb.sv
@@ -17 +17 @@
-  localparam logic [7:0] BANK_REVISION = 8'h11;
+  localparam logic [7:0] BANK_REVISION = 8'h12;

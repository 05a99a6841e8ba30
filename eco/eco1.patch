diff --git a/rtl/cpt_regs.sv b/rtl/cpt_regs.sv
index 736db2d..8428776 100644
--- a/rtl/cpt_regs.sv
+++ b/rtl/cpt_regs.sv
@@ -49,7 +49,7 @@ module cpt_regs (
   localparam logic [11:0] ADDR_LS_WORD1 = 12'h044;
   localparam logic [11:0] ADDR_LS_WORD2 = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h4350_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4350_5402;
 
   logic [11:0] byte_addr;
   logic        write;
diff --git a/tb/cpt_model_pkg.sv b/tb/cpt_model_pkg.sv
index 561716b..a217e11 100644
--- a/tb/cpt_model_pkg.sv
+++ b/tb/cpt_model_pkg.sv
@@ -22,7 +22,7 @@ package cpt_model_pkg;
   localparam bit [11:0] A_LS_WORD0 = 12'h040;
   localparam bit [11:0] A_LS_WORD1 = 12'h044;
   localparam bit [11:0] A_LS_WORD2 = 12'h048;
-  localparam bit [31:0] ID_VALUE = 32'h43505401;
+  localparam bit [31:0] ID_VALUE = 32'h43505402;
 
   localparam int FRAME_RECORDS = 1;
   localparam int FRAME_POWER = 2;

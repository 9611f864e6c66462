--- a/rtl/flm_ring_node.sv
+++ b/rtl/flm_ring_node.sv
@@ -43,13 +43,15 @@
     localparam logic [7:0] ADDR_ID           = 8'h00;
     localparam logic [7:0] ADDR_USER_ENABLE  = 8'h01;
     localparam logic [7:0] ADDR_EPOCH        = 8'h02;
+    localparam logic [7:0] ADDR_CAPABILITY   = 8'h03;
     localparam logic [7:0] ADDR_UNDERRUN     = 8'h04;
     localparam logic [7:0] ADDR_OVERRUN      = 8'h05;
     localparam logic [7:0] ADDR_MISSED_EPOCH = 8'h06;
     localparam logic [7:0] ADDR_SEG_LATE     = 8'h07;
     localparam logic [7:0] ADDR_INGRESS      = 8'h08;
 
-    localparam logic [31:0] ID_VALUE = 32'h464C_4D01;
+    localparam logic [31:0] ID_VALUE         = 32'h464C_4D02;
+    localparam logic [31:0] CAPABILITY_VALUE = {16'd0, 4'd4, 4'(USERS_PER_SLICE), 8'(USERS)};
 
     // -------------------------------------------------------------------------
     // Core side: event requests, enable and epoch crossings
@@ -295,6 +297,7 @@
             ADDR_ID:           response = ID_VALUE;
             ADDR_USER_ENABLE:  response = 32'(user_enable_next);
             ADDR_EPOCH:        response = 32'(epoch_value);
+            ADDR_CAPABILITY:   response = CAPABILITY_VALUE;
             ADDR_UNDERRUN:     response = 32'(underrun_next);
             ADDR_OVERRUN:      response = 32'(overrun_next);
             ADDR_MISSED_EPOCH: response = 32'(missed_next);

--- a/rtl/msd_csr.sv
+++ b/rtl/msd_csr.sv
@@ -39,6 +39,7 @@ module msd_csr
   localparam int QUEUED_W = 5;
   localparam int SHIFT_W = 3;
   localparam int CONFIG_W = MMS * OCC_W + SHIFT_W;
+  localparam int SETTINGS = MMS + 1;
   localparam logic [31:0] ID_VALUE = 32'h4D534401;
 
   // word addresses (byte address >> 2)
@@ -61,6 +62,7 @@ module msd_csr
   logic [9:0]            xfer_address;
   logic [31:0]           xfer_data;
   logic [CONFIG_W-1:0]   xfer_settings;
+  logic [SETTINGS-1:0]   xfer_written;
 
   // answer held from clk to pclk, stable while acknowledge is high
   logic                  acknowledge;
@@ -95,6 +97,7 @@ module msd_csr
   logic [31:0]           prdata_reg;
   logic [31:0]           local_data;
   logic [SHIFT_W-1:0]    level_shift_setting;
+  logic [SETTINGS-1:0]   written;
   logic [OCC_W-1:0]      capacity_setting [MMS];
   logic [MMS*OCC_W-1:0]  capacity_flat;
   logic [WORD_W-1:0]     queue_data;
@@ -284,6 +287,25 @@ module msd_csr
     end
   end
 
+  // written since the last transfer, level shift first
+  always_ff @(posedge pclk) begin
+    if (!prst_n) begin
+      written <= '0;
+    end else begin
+      if (start_config) begin
+        written <= '0;
+      end
+      if (complete & apb_pwrite & (word_address == ADDR_LEVEL_SHIFT)) begin
+        written[0] <= 1'b1;
+      end
+      for (int m = 0; m < MMS; m++) begin
+        if (complete & apb_pwrite & capacity_select & (word_address[2:0] == 3'(m))) begin
+          written[m + 1] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // held transfer data, kept through an apb reset
   always_ff @(posedge pclk) begin
     if (start_access) begin
@@ -295,6 +317,7 @@ module msd_csr
     if (start_config) begin
       xfer_config <= 1'b1;
       xfer_settings <= {capacity_flat, level_shift_setting};
+      xfer_written <= written;
     end
   end
 
@@ -513,7 +536,8 @@ module msd_csr
     end
   end
 
-  // configuration shadows
+  // Configuration shadows. The first transfer after a core reset loads every setting, and later ones load only the
+  // settings written since the transfer before, so an apb reset alone leaves the others as they are.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       level_shift <= SHIFT_W'(LEVEL_SHIFT_DEFAULT);
@@ -521,7 +545,14 @@ module msd_csr
         capacity[OCC_W*m +: OCC_W] <= OCC_W'(CAPACITY_DEFAULT);
       end
     end else if (serve & xfer_config) begin
-      {capacity, level_shift} <= xfer_settings;
+      if (!config_loaded | xfer_written[0]) begin
+        level_shift <= xfer_settings[SHIFT_W-1:0];
+      end
+      for (int m = 0; m < MMS; m++) begin
+        if (!config_loaded | xfer_written[m + 1]) begin
+          capacity[OCC_W*m +: OCC_W] <= xfer_settings[SHIFT_W + OCC_W*m +: OCC_W];
+        end
+      end
     end
   end
 

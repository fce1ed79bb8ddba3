--- a/rtl/msd_csr.sv
+++ b/rtl/msd_csr.sv
@@ -77,10 +77,12 @@
   logic                  setup;
   logic                  complete;
   logic                  capacity_select;
+  logic                  config_select;
   logic                  core_read;
   logic                  core_write;
   logic                  core_access;
   logic                  channel_idle;
+  logic                  config_wanted;
   logic                  start_access;
   logic                  start_config;
   logic                  answer;
@@ -135,7 +137,10 @@
   assign complete = apb_psel & apb_penable & apb_pready;
   assign capacity_select = word_address[9:3] == ADDR_CAPACITY;
 
-  assign core_read = !apb_pwrite & ((word_address[9:3] == ADDR_OCCUPANCY) |
+  // settings read back from the core, which keeps its own through an apb reset
+  assign config_select = (word_address == ADDR_LEVEL_SHIFT) | capacity_select;
+  assign core_read = !apb_pwrite & (config_select |
+                                    (word_address[9:3] == ADDR_OCCUPANCY) |
                                     (word_address[9:6] == ADDR_CREDIT) |
                                     (word_address[9:3] == ADDR_RESIDUE) |
                                     (word_address == ADDR_ERROR));
@@ -170,10 +175,12 @@
     end
   end
 
-  // channel arbitration, an apb access goes first
+  // A configuration transfer goes ahead of a waiting core access, so a read after a write returns the written
+  // value, and a stream of core accesses cannot hold a write back.
   assign channel_idle = !request & !acknowledge_sync;
-  assign start_access = access_wait & ready_sync & channel_idle;
-  assign start_config = channel_idle & !access_wait & (config_pending | !loaded_sync);
+  assign config_wanted = config_pending | !loaded_sync;
+  assign start_access = access_wait & ready_sync & channel_idle & !config_wanted;
+  assign start_config = channel_idle & config_wanted;
   assign answer = request & acknowledge_sync;
 
   always_ff @(posedge pclk) begin
@@ -312,6 +319,7 @@
   logic [WORD_W-1:0]     queue_word;
   logic [31:0]           read_data;
   logic [31:0]           read_value;
+  logic [31:0]           config_value;
   logic [2:0]            read_stage;
   logic                  counter_read;
   logic [LINKS-1:0]      error_class;
@@ -405,8 +413,19 @@
     end
   end
 
+  // A settings read is a counter read that no MM answers, so the setting in use joins the MMs' values.
+  always_comb begin
+    config_value = '0;
+    if (read_kind == READ_NONE && read_index == ADDR_LEVEL_SHIFT[5:0]) begin
+      config_value[SHIFT_W-1:0] = level_shift;
+    end
+    if (read_kind == READ_NONE && read_index[5:3] == ADDR_CAPACITY[2:0]) begin
+      config_value[OCC_W-1:0] = capacity[OCC_W*read_index[2:0] +: OCC_W];
+    end
+  end
+
   always_ff @(posedge clk) begin
-    read_value <= read_data;
+    read_value <= read_data | config_value;
   end
 
   always_ff @(posedge clk) begin

--- a/tb/msd_ref.sv
+++ b/tb/msd_ref.sv
@@ -74,6 +74,11 @@
 
   localparam int DISPATCH_LATENCY = 7;
   localparam int SYNC_MARGIN = 45;
+
+  // first access after an APB reset, from the first pclk edge that samples presetn high
+  localparam real FIRST_ACCESS_NS = 25.0;
+  localparam real FIRST_ANSWER_NS = 45.0;
+
   localparam int RESIDUE_LIMIT = RES_ENTRIES + RES_QUEUE;
   localparam int QUEUES = IMS * 256;
 
@@ -188,12 +193,72 @@
   int config_write_cycle;
   ranged_read reads[$];
 
+  // Settings that the core may be using, LEVEL_SHIFT at index 0 and CAPACITY[m] at m + 1. Each holds one value once
+  // a transfer is known to be loaded, and also every value that a transfer still in flight may carry. A read waits
+  // for the transfers of the writes before it, so it returns the slave's values unless an APB reset followed them.
+  localparam int SETTING_VALUES = 16;
+  bit settings_written;
+  int core_setting [MMS+1][SETTING_VALUES];
+  int core_setting_count [MMS+1];
+  int read_setting [SETTING_VALUES];
+  int read_setting_count;
+
   function automatic void fail(string message);
     errors++;
     if (errors <= 40)
       $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
   endfunction
 
+  function automatic int setting_index(logic [11:0] address);
+    if (address == 12'h010)
+      return 0;
+    if (address >= 12'h020 && address < 12'h040 && address[1:0] == 0)
+      return 1 + int'(address[4:2]);
+    return -1;
+  endfunction
+
+  function automatic int slave_setting(int r);
+    return r == 0 ? int'(apb_level_shift) : int'(apb_capacity[r-1]);
+  endfunction
+
+  // a transfer carries every setting that the slave holds, so each may change
+  function automatic void settings_sent();
+    for (int r = 0; r <= MMS; r++) begin
+      bit known;
+      known = 0;
+      for (int i = 0; i < core_setting_count[r]; i++)
+        if (core_setting[r][i] == slave_setting(r))
+          known = 1;
+      if (!known && core_setting_count[r] == SETTING_VALUES)
+        fail("more settings in flight than the model keeps");
+      else if (!known) begin
+        core_setting[r][core_setting_count[r]] = slave_setting(r);
+        core_setting_count[r]++;
+      end
+    end
+    for (int m = 0; m < MMS; m++) begin
+      if (int'(apb_capacity[m]) > capacity_limit[m])
+        capacity_limit[m] = int'(apb_capacity[m]);
+      if (core_setting_count[m+1] > 1)
+        capacity_exact = 0;
+    end
+  endfunction
+
+  function automatic void settings_loaded();
+    for (int r = 0; r <= MMS; r++) begin
+      core_setting[r][0] = slave_setting(r);
+      core_setting_count[r] = 1;
+    end
+  endfunction
+
+  function automatic string setting_list(int r);
+    string text;
+    text = "";
+    for (int i = 0; i < core_setting_count[r]; i++)
+      text = {text, i == 0 ? "" : " or ", $sformatf("%0d", core_setting[r][i])};
+    return text;
+  endfunction
+
   function automatic logic [63:0] queue_word(int q);
     if (!queue_valid[q])
       return 64'd0;
@@ -246,6 +311,7 @@
         ring_mask[m][e] = 0;
     end
     released_last = 0;
+    settings_loaded();
     capacity_exact = !config_pending;
     for (int b = 0; b < 32; b++) begin
       error_clear_start[b] = cycle;
@@ -278,6 +344,8 @@
     command_open = 0;
     config_write_time = 0;
     config_write_cycle = 0;
+    read_setting_count = 0;
+    settings_written = 0;
     apb_level_shift = 3'(LEVEL_SHIFT_DEFAULT);
     for (int m = 0; m < MMS; m++) begin
       apb_capacity[m] = 10'(CAPACITY_DEFAULT);
@@ -918,6 +986,7 @@
         capacity_exact = 1;
         for (int k = 0; k < MMS; k++)
           capacity_limit[k] = apb_capacity[k];
+        settings_loaded();
       end
 
       quiet = 1;
@@ -960,11 +1029,12 @@
            (address >= 12'h300 && address < 12'h324);
   endfunction
 
-  // accesses that travel to the core; writes to read-only registers and reads of QUEUE_CMD stay on the APB side
+  // accesses that travel to the core; writes to read-only registers and reads of QUEUE_CMD stay on the APB side, and
+  // settings are written on the APB side but read from the core
   function automatic bit core_access(logic [11:0] address, logic write);
     if (write)
       return address == 12'h040 || address == 12'h320;
-    return counter_address(address);
+    return counter_address(address) || setting_index(address) >= 0;
   endfunction
 
   function automatic bit mapped(logic [11:0] address);
@@ -995,6 +1065,7 @@
         command_open = 0;
         apb_access_open = 0;
         last_command = null;
+        settings_written = 0;
         if (config_pending)
           capacity_exact = 0;
         config_pending = 0;
@@ -1013,6 +1084,11 @@
         apb_access_start = cycle;
         apb_access_start_time = $realtime;
         apb_access_address = apb_paddr;
+        read_setting_count = 0;
+        if (apb_pwrite !== 1'b1 && setting_index(apb_paddr) >= 0) begin
+          read_setting = core_setting[setting_index(apb_paddr)];
+          read_setting_count = core_setting_count[setting_index(apb_paddr)];
+        end
         if (apb_pwrite === 1'b1 && apb_paddr == 12'h040) begin
           apb_command = new();
           apb_command.queue = int'(apb_pwdata[2:0]) * 256 + int'(apb_pwdata[10:3]);
@@ -1046,6 +1122,18 @@
             fail($sformatf("core access at %h ended with apb_pslverr while the core was ready", apb_paddr));
           if (apb_pslverr === 1'b1 && !apb_pwrite && rdata !== 32'd0)
             fail($sformatf("core access at %h ended with apb_pslverr and read data %h", apb_paddr, rdata));
+          if (apb_pslverr === 1'b0 && apb_wait_edges == 0)
+            fail($sformatf("core access at %h answered with no wait state", apb_paddr));
+
+          // STATUS[0] reads 0 for two edges after the reset flop releases, two or three edges after presetn rises
+          if (apb_access_start_time <= apb_release_time + FIRST_ACCESS_NS) begin
+            if (apb_pslverr !== 1'b1)
+              fail($sformatf("core access at %h in the first cycle after an APB reset ended without apb_pslverr",
+                             apb_paddr));
+            if ($realtime > apb_release_time + FIRST_ANSWER_NS)
+              fail($sformatf("core access at %h in the first cycle after an APB reset answered %0.1f ns after the release",
+                             apb_paddr, $realtime - apb_release_time));
+          end
         end else if (apb_pslverr !== 1'b0) begin
           fail($sformatf("APB access at %h ended with apb_pslverr", apb_paddr));
         end
@@ -1053,6 +1141,8 @@
         if (apb_pwrite === 1'b1) begin
           if (apb_paddr == 12'h010) begin
             apb_level_shift = apb_pwdata[2:0];
+            settings_sent();
+            settings_written = 1;
             config_pending = 1;
             config_write_time = $realtime;
             config_write_cycle = cycle;
@@ -1060,6 +1150,8 @@
             int m;
             m = int'(apb_paddr[4:2]);
             apb_capacity[m] = apb_pwdata[9:0];
+            settings_sent();
+            settings_written = 1;
             if (int'(apb_pwdata[9:0]) > capacity_limit[m])
               capacity_limit[m] = int'(apb_pwdata[9:0]);
             capacity_exact = 0;
@@ -1107,13 +1199,9 @@
                 capacity_exact = 1;
                 for (int m = 0; m < MMS; m++)
                   capacity_limit[m] = apb_capacity[m];
+                settings_loaded();
               end
             end
-            12'h010: if (rdata !== {29'd0, apb_level_shift}) fail($sformatf("LEVEL_SHIFT read %h, expected %h", rdata,
-                                                                          apb_level_shift));
-            [12'h020:12'h03C]: if (rdata !== {22'd0, apb_capacity[apb_paddr[4:2]]})
-              fail($sformatf("CAPACITY[%0d] read %h, expected %h", apb_paddr[4:2], rdata,
-                             apb_capacity[apb_paddr[4:2]]));
             12'h044, 12'h048: if (last_command != null) begin
               r = new();
               r.kind = READ_QUEUE_DATA;
@@ -1128,7 +1216,34 @@
           endcase
           if (apb_paddr == 12'h040 && rdata !== 32'd0)
             fail($sformatf("read of QUEUE_CMD returned %h", rdata));
-          if (apb_pslverr === 1'b0 && core_access(apb_paddr, 1'b0)) begin
+          if (apb_pslverr === 1'b0 && setting_index(apb_paddr) >= 0) begin
+            int k;
+            bit found;
+            k = setting_index(apb_paddr);
+            found = 0;
+            for (int i = 0; i < read_setting_count; i++)
+              if (rdata == 32'(read_setting[i]))
+                found = 1;
+            for (int i = 0; i < core_setting_count[k]; i++)
+              if (rdata == 32'(core_setting[k][i]))
+                found = 1;
+            if (settings_written)
+              found = rdata == 32'(slave_setting(k));
+            reads_checked++;
+            if (!found && settings_written) begin
+              if (k == 0)
+                fail($sformatf("LEVEL_SHIFT read %0d after a write, the transfer carried %0d", rdata, slave_setting(k)));
+              else
+                fail($sformatf("CAPACITY[%0d] read %0d after a write, the transfer carried %0d", k - 1, rdata,
+                               slave_setting(k)));
+            end else if (!found) begin
+              if (k == 0)
+                fail($sformatf("LEVEL_SHIFT read %0d, the core uses %s", rdata, setting_list(k)));
+              else
+                fail($sformatf("CAPACITY[%0d] read %0d, the core uses %s", k - 1, rdata, setting_list(k)));
+            end
+          end
+          if (apb_pslverr === 1'b0 && counter_address(apb_paddr)) begin
             r = new();
             r.start = apb_access_start;
             r.value = rdata;
--- a/tb/msd_tb.sv
+++ b/tb/msd_tb.sv
@@ -1206,14 +1206,37 @@
     presetn = 1'b1;
   endtask
 
-  // APB reset alone during a queue clear and during a configuration write, each followed by an access in the
-  // first cycle after the reset ends
+  // every setting read back while the core is ready, checked by the model
+  task automatic read_settings();
+    logic [31:0] value;
+    bit error;
+    apb_access(12'h010, 1'b0, 32'd0, value, error);
+    if (error)
+      tb_fail("LEVEL_SHIFT read ended with apb_pslverr while the core was ready");
+    for (int m = 0; m < MMS; m++) begin
+      apb_access(12'h020 + 12'(4 * m), 1'b0, 32'd0, value, error);
+      if (error)
+        tb_fail($sformatf("CAPACITY[%0d] read ended with apb_pslverr while the core was ready", m));
+    end
+  endtask
+
+  // APB resets alone in mid-traffic, during a queue clear, during a settings read and after a configuration write.
+  // The core keeps its settings, and reads of them return the core's values.
   task automatic test_apb_reset();
     logic [31:0] value;
+    logic [31:0] abandoned;
+    bit error;
+    int accepted_before;
+    int kept_capacity [MMS];
+    int second_capacity [MMS];
+    kept_capacity = '{300, 683, 45, 170, 341, 512, 97, 600};
+    second_capacity = '{180, 410, 45, 250, 90, 333, 620, 150};
     environment_prompt();
-    apb_write(12'h020 + 12'(4 * 2), 32'd45);
+    for (int m = 0; m < MMS; m++)
+      apb_write(12'h020 + 12'(4 * m), 32'(kept_capacity[m]));
     apb_write(12'h010, 32'd5);
     wait_configuration();
+    read_settings();
     mm_hold[2] = 1000;
     for (int l = 0; l < LINKS; l++)
       link_setup(l, 100, 0, 4, 8'h00, 8'hFF, 1, 2, 0);
@@ -1245,6 +1268,66 @@
     if (occupancy_peak[2] < 45 - SPACE_RESERVE - 2)
       tb_fail($sformatf("APB reset: MM 2 reached only %0d cells, its capacity was not exercised", occupancy_peak[2]));
 
+    // Reset during a CAPACITY[4] read, whose answer is dropped, and with a LEVEL_SHIFT read whose setup phase falls
+    // inside it, so that the slave takes that read in the first cycle after the reset, while STATUS[0] reads 0.
+    fork
+      apb_read(12'h030, abandoned);
+      apb_reset_pulse(8);
+      begin
+        repeat (6) @(posedge pclk);
+        apb_abort = 1;
+        wait (!apb_busy);
+        apb_abort = 0;
+      end
+      begin
+        @(negedge pclk);
+        repeat (8) @(posedge pclk);
+        apb_access(12'h010, 1'b0, 32'd0, value, error);
+      end
+      begin
+        wait (presetn === 1'b0);
+        accepted_before = accepted_count;
+        wait (presetn === 1'b1);
+        if (accepted_count == accepted_before)
+          tb_fail("APB reset: no descriptor accepted while presetn was low");
+      end
+    join
+    if (error !== 1'b1 || value !== 32'd0)
+      tb_fail($sformatf("LEVEL_SHIFT read in the first cycle after an APB reset: apb_pslverr %0b, data %h", error,
+                        value));
+    wait_core_ready();
+    read_settings();
+    read_counters(0);
+
+    // the slave now holds defaults, so every setting is written again and read back at once
+    for (int m = 0; m < MMS; m++)
+      apb_write(12'h020 + 12'(4 * m), 32'(second_capacity[m]));
+    apb_write(12'h010, 32'd6);
+    read_settings();
+    wait_configuration();
+
+    // The first write's transfer still holds the channel when the second write ends, so the read that follows
+    // finds the second transfer waiting. That transfer goes first, and both reads return the written values.
+    apb_write(12'h010, 32'd2);
+    apb_write(12'h034, 32'd77);
+    apb_access(12'h034, 1'b0, 32'd0, value, error);
+    if (error || value !== 32'd77)
+      tb_fail($sformatf("CAPACITY[5] read %0d right after a write of 77, apb_pslverr %0b", value, error));
+    apb_access(12'h010, 1'b0, 32'd0, value, error);
+    if (error || value !== 32'd2)
+      tb_fail($sformatf("LEVEL_SHIFT read %0d right after a write of 2, apb_pslverr %0b", value, error));
+    wait_configuration();
+    read_settings();
+
+    // the transfer of a write that ended well before a reset has started, so the core loads it
+    apb_write(12'h02C, 32'd222);
+    repeat (10) @(posedge pclk);
+    apb_reset_pulse(5);
+    wait_core_ready();
+    apb_access(12'h02C, 1'b0, 32'd0, value, error);
+    if (error || value !== 32'd222)
+      tb_fail($sformatf("CAPACITY[3] read %0d after a write of 222 and an APB reset, apb_pslverr %0b", value, error));
+
     // reset right after a configuration write completed
     fork
       apb_write(12'h028, 32'd40);
@@ -1256,8 +1339,11 @@
     apb_read(12'h000, value);
     apb_read(12'h028, value);
     run_cycles(600);
+
+    // one write after an APB reset sends the defaults of the other settings
     apb_write(12'h028, 32'(CAPACITY_DEFAULT));
     wait_configuration();
+    read_settings();
     drain(20000);
     read_counters(0);
   endtask

--- a/tb/msd_ref.sv
+++ b/tb/msd_ref.sv
@@ -196,8 +196,11 @@
   // Settings that the core may be using, LEVEL_SHIFT at index 0 and CAPACITY[m] at m + 1. Each holds one value once
   // a transfer is known to be loaded, and also every value that a transfer still in flight may carry. A read waits
   // for the transfers of the writes before it, so it returns the slave's values unless an APB reset followed them.
+  // Release 1.2: a transfer loads only the settings written since the transfer before, and all nine after a core
+  // reset, so slave_current marks the settings whose slave copy the core holds or is about to load.
   localparam int SETTING_VALUES = 16;
-  bit settings_written;
+  bit setting_written [MMS+1];
+  bit slave_current [MMS+1];
   int core_setting [MMS+1][SETTING_VALUES];
   int core_setting_count [MMS+1];
   int read_setting [SETTING_VALUES];
@@ -221,34 +224,47 @@
     return r == 0 ? int'(apb_level_shift) : int'(apb_capacity[r-1]);
   endfunction
 
-  // a transfer carries every setting that the slave holds, so each may change
-  function automatic void settings_sent();
-    for (int r = 0; r <= MMS; r++) begin
-      bit known;
-      known = 0;
-      for (int i = 0; i < core_setting_count[r]; i++)
-        if (core_setting[r][i] == slave_setting(r))
-          known = 1;
-      if (!known && core_setting_count[r] == SETTING_VALUES)
-        fail("more settings in flight than the model keeps");
-      else if (!known) begin
-        core_setting[r][core_setting_count[r]] = slave_setting(r);
-        core_setting_count[r]++;
-      end
-    end
+  // a write changes its own setting in the core and no other
+  function automatic void settings_sent(int r);
+    bit known;
+    known = 0;
+    for (int i = 0; i < core_setting_count[r]; i++)
+      if (core_setting[r][i] == slave_setting(r))
+        known = 1;
+    if (!known && core_setting_count[r] == SETTING_VALUES)
+      fail("more settings in flight than the model keeps");
+    else if (!known) begin
+      core_setting[r][core_setting_count[r]] = slave_setting(r);
+      core_setting_count[r]++;
+    end
+    if (r > 0 && int'(apb_capacity[r-1]) > capacity_limit[r-1])
+      capacity_limit[r-1] = int'(apb_capacity[r-1]);
+    if (r > 0 && core_setting_count[r] > 1)
+      capacity_exact = 0;
+  endfunction
+
+  // bounds from the capacities that the core may use
+  function automatic void capacity_settled();
+    capacity_exact = 1;
     for (int m = 0; m < MMS; m++) begin
-      if (int'(apb_capacity[m]) > capacity_limit[m])
-        capacity_limit[m] = int'(apb_capacity[m]);
+      capacity_limit[m] = 0;
+      for (int i = 0; i < core_setting_count[m+1]; i++)
+        if (core_setting[m+1][i] > capacity_limit[m])
+          capacity_limit[m] = core_setting[m+1][i];
       if (core_setting_count[m+1] > 1)
         capacity_exact = 0;
     end
   endfunction
 
+  // transfers loaded, unwritten settings kept
   function automatic void settings_loaded();
     for (int r = 0; r <= MMS; r++) begin
-      core_setting[r][0] = slave_setting(r);
-      core_setting_count[r] = 1;
+      if (slave_current[r]) begin
+        core_setting[r][0] = slave_setting(r);
+        core_setting_count[r] = 1;
+      end
     end
+    capacity_settled();
   endfunction
 
   function automatic string setting_list(int r);
@@ -311,6 +327,8 @@
         ring_mask[m][e] = 0;
     end
     released_last = 0;
+    for (int r = 0; r <= MMS; r++)
+      slave_current[r] = 1;
     settings_loaded();
     capacity_exact = !config_pending;
     for (int b = 0; b < 32; b++) begin
@@ -345,7 +363,8 @@
     config_write_time = 0;
     config_write_cycle = 0;
     read_setting_count = 0;
-    settings_written = 0;
+    for (int r = 0; r <= MMS; r++)
+      setting_written[r] = 0;
     apb_level_shift = 3'(LEVEL_SHIFT_DEFAULT);
     for (int m = 0; m < MMS; m++) begin
       apb_capacity[m] = 10'(CAPACITY_DEFAULT);
@@ -983,9 +1002,6 @@
       // configuration settles when the transfer is no longer pending
       if (config_pending && cycle > config_write_cycle + 20000) begin
         config_pending = 0;
-        capacity_exact = 1;
-        for (int k = 0; k < MMS; k++)
-          capacity_limit[k] = apb_capacity[k];
         settings_loaded();
       end
 
@@ -1065,7 +1081,10 @@
         command_open = 0;
         apb_access_open = 0;
         last_command = null;
-        settings_written = 0;
+        for (int r = 0; r <= MMS; r++) begin
+          setting_written[r] = 0;
+          slave_current[r] = 0;
+        end
         if (config_pending)
           capacity_exact = 0;
         config_pending = 0;
@@ -1141,8 +1160,9 @@
         if (apb_pwrite === 1'b1) begin
           if (apb_paddr == 12'h010) begin
             apb_level_shift = apb_pwdata[2:0];
-            settings_sent();
-            settings_written = 1;
+            setting_written[0] = 1;
+            slave_current[0] = 1;
+            settings_sent(0);
             config_pending = 1;
             config_write_time = $realtime;
             config_write_cycle = cycle;
@@ -1150,10 +1170,9 @@
             int m;
             m = int'(apb_paddr[4:2]);
             apb_capacity[m] = apb_pwdata[9:0];
-            settings_sent();
-            settings_written = 1;
-            if (int'(apb_pwdata[9:0]) > capacity_limit[m])
-              capacity_limit[m] = int'(apb_pwdata[9:0]);
+            setting_written[m+1] = 1;
+            slave_current[m+1] = 1;
+            settings_sent(m + 1);
             capacity_exact = 0;
             config_pending = 1;
             config_write_time = $realtime;
@@ -1196,9 +1215,6 @@
               end
               if (rdata[1] === 1'b0 && config_pending && apb_access_start_time > config_write_time) begin
                 config_pending = 0;
-                capacity_exact = 1;
-                for (int m = 0; m < MMS; m++)
-                  capacity_limit[m] = apb_capacity[m];
                 settings_loaded();
               end
             end
@@ -1227,10 +1243,10 @@
             for (int i = 0; i < core_setting_count[k]; i++)
               if (rdata == 32'(core_setting[k][i]))
                 found = 1;
-            if (settings_written)
+            if (setting_written[k])
               found = rdata == 32'(slave_setting(k));
             reads_checked++;
-            if (!found && settings_written) begin
+            if (!found && setting_written[k]) begin
               if (k == 0)
                 fail($sformatf("LEVEL_SHIFT read %0d after a write, the transfer carried %0d", rdata, slave_setting(k)));
               else
@@ -1242,6 +1258,14 @@
               else
                 fail($sformatf("CAPACITY[%0d] read %0d, the core uses %s", k - 1, rdata, setting_list(k)));
             end
+
+            // A read settles a setting that an APB reset left open, since the channel answers a transfer still in
+            // flight at the reset before it takes the read.
+            if (found && !setting_written[k] && core_setting_count[k] > 1) begin
+              core_setting[k][0] = int'(rdata);
+              core_setting_count[k] = 1;
+              capacity_settled();
+            end
           end
           if (apb_pslverr === 1'b0 && counter_address(apb_paddr)) begin
             r = new();
--- a/tb/msd_tb.sv
+++ b/tb/msd_tb.sv
@@ -1137,6 +1137,7 @@
   // afterwards (MM 6 keeps every cell, so its capacity of 50 must hold again)
   task automatic test_core_reset();
     logic [31:0] value;
+    bit error;
     environment_prompt();
     apb_write(12'h020 + 12'(4 * 6), 32'd50);
     wait_configuration();
@@ -1193,6 +1194,26 @@
       apb_read(12'h104, value);
       run_cycles(200);
     end
+
+    // Counter read whose setup phase falls between rst_n falling and STATUS[0] falling. The reset is short, so the
+    // request reaches the core after the reset flop has released and before the banks are clear, and the core
+    // itself answers with an error.
+    @(posedge pclk);
+    #1;
+    fork
+      begin
+        rst_n = 1'b0;
+        run_cycles(4);
+        @(negedge clk);
+        rst_n = 1'b1;
+      end
+      apb_access(12'h104, 1'b0, 32'd0, value, error);
+    join
+    if (error !== 1'b1)
+      tb_fail($sformatf("core reset: a read that started before STATUS[0] fell ended without apb_pslverr, data %h",
+                        value));
+    wait_core_ready();
+    apb_read(12'h104, value);
     drain(20000);
     read_counters(0);
   endtask
@@ -1221,12 +1242,15 @@
   endtask
 
   // APB resets alone in mid-traffic, during a queue clear, during a settings read and after a configuration write.
-  // The core keeps its settings, and reads of them return the core's values.
+  // The core keeps its settings, reads of them return the core's values, and a write after the reset changes its
+  // own setting alone.
   task automatic test_apb_reset();
     logic [31:0] value;
     logic [31:0] abandoned;
     bit error;
     int accepted_before;
+    int tokens_before;
+    int cycles_before;
     int kept_capacity [MMS];
     int second_capacity [MMS];
     kept_capacity = '{300, 683, 45, 170, 341, 512, 97, 600};
@@ -1340,12 +1364,84 @@
     apb_read(12'h028, value);
     run_cycles(600);
 
-    // one write after an APB reset sends the defaults of the other settings
+    // one write after an APB reset changes its own setting alone (release 1.2)
     apb_write(12'h028, 32'(CAPACITY_DEFAULT));
     wait_configuration();
     read_settings();
     drain(20000);
     read_counters(0);
+
+    // MM 7 filled toward a capacity of 128
+    apb_write(12'h03C, 32'd128);
+    apb_write(12'h010, 32'd3);
+    wait_configuration();
+    mm_hold[7] = 1000;
+    for (int l = 0; l < LINKS; l++)
+      link_setup(l, 100, 0, 4, 8'h00, 8'hFF, 1, 2, 0);
+    occupancy_peak[7] = 0;
+    run_cycles(300);
+    if (occupancy_peak[7] < 128 - SPACE_RESERVE - 2)
+      tb_fail($sformatf("APB reset: MM 7 reached only %0d cells, its capacity was not exercised", occupancy_peak[7]));
+
+    // Release 1.2: an APB reset alone in mid-traffic and one write of CAPACITY[6] right after it. The core keeps
+    // the other eight settings, so MM 7 is never granted past 128 cells. The model checks the tokens in every
+    // cycle of the reset.
+    fork
+      apb_reset_pulse(6);
+      begin
+        wait (presetn === 1'b0);
+        accepted_before = accepted_count;
+        tokens_before = model.tokens_checked;
+        cycles_before = cycle_count;
+        wait (presetn === 1'b1);
+        if (accepted_count == accepted_before)
+          tb_fail("APB reset: no descriptor accepted while presetn was low");
+        if (model.tokens_checked - tokens_before != cycle_count - cycles_before)
+          tb_fail($sformatf("APB reset: tokens checked in %0d of the %0d cycles of the reset",
+                            model.tokens_checked - tokens_before, cycle_count - cycles_before));
+      end
+    join
+    apb_write(12'h038, 32'd200);
+    wait_configuration();
+    read_settings();
+    apb_access(12'h03C, 1'b0, 32'd0, value, error);
+    if (error || value !== 32'd128)
+      tb_fail($sformatf("CAPACITY[7] read %0d after an APB reset and a write of CAPACITY[6], apb_pslverr %0b", value,
+                        error));
+    read_counters(0);
+    run_cycles(300);
+    if (occupancy_peak[7] > 128)
+      tb_fail($sformatf("APB reset: MM 7 held %0d cells after one write of CAPACITY[6], past its capacity of 128",
+                        occupancy_peak[7]));
+
+    // Writes in a row at three spacings. The second ends while the first transfer is in flight, and later ones
+    // share a transfer or end at the edge at which one is taken. CAPACITY[4], [5] and [7] are not written.
+    for (int gap = 0; gap < 3; gap++) begin
+      apb_write(12'h010, 32'(gap + 4));
+      for (int m = 0; m < 4; m++) begin
+        apb_write(12'h020 + 12'(4 * m), 32'(150 + 20 * m + gap));
+        repeat (gap) @(posedge pclk);
+      end
+      apb_access(12'h02C, 1'b0, 32'd0, value, error);
+      if (error || value !== 32'(210 + gap))
+        tb_fail($sformatf("CAPACITY[3] read %0d right after a write of %0d, apb_pslverr %0b", value, 210 + gap,
+                          error));
+      wait_configuration();
+    end
+    read_settings();
+
+    // A core reset after the APB reset loads the slave's copies, so the settings not written since return to
+    // their defaults. The reset outlasts the fall of STATUS[0], so the wait below sees the core come back.
+    mm_hold[7] = 0;
+    core_reset_pulse(40);
+    wait_core_ready();
+    read_settings();
+    apb_access(12'h03C, 1'b0, 32'd0, value, error);
+    if (error || value !== 32'(CAPACITY_DEFAULT))
+      tb_fail($sformatf("CAPACITY[7] read %0d after a core reset that followed an APB reset, apb_pslverr %0b", value,
+                        error));
+    drain(20000);
+    read_counters(0);
   endtask
 
   // every link on one queue past the 15-bit sequence wrap

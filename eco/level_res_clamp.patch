diff --git a/model/hge_model.py b/model/hge_model.py
index 13a6d9b..85c165c 100644
--- a/model/hge_model.py
+++ b/model/hge_model.py
@@ -48,6 +48,11 @@ MASK32 = 0xFFFFFFFF
 # Configuration
 # ----------------------------------------------------------------------------
 
+def stored_res(written):
+    """LEVEL_RES as stored: the 11-bit field held to 1..1024."""
+    return min(max(written & 0x7FF, 1), 1024)
+
+
 @dataclass
 class Level:
     res:    int  = 1
@@ -55,6 +60,11 @@ class Level:
     enable: bool = False
     direct: bool = False
 
+    def __setattr__(self, name, value):
+        if name == "res":
+            value = stored_res(value)
+        super().__setattr__(name, value)
+
 
 @dataclass
 class Config:
@@ -123,7 +133,7 @@ def release_order(batch):
 # ----------------------------------------------------------------------------
 
 def scale(coordinate, res):
-    product  = (coordinate & MASK16) * (res & 0x7FF)
+    product  = (coordinate & MASK16) * stored_res(res)
     cell     = product >> 16
     fraction = (product >> 8) & 0xFF
     return cell, fraction
@@ -305,6 +315,15 @@ def selftest():
         ("lerp full range t 255",            lerp(-32768, 32512, 255), 32257),
         ("scale top cell",                   scale(0xFFFF, 1024),    (1023, 252)),
         ("scale half",                       scale(0x8000, 3),         (1, 128)),
+        ("res 0 stored as 1",                stored_res(0),              1),
+        ("res 1 stored as written",          stored_res(1),              1),
+        ("res 1024 stored as written",       stored_res(1024),        1024),
+        ("res 1025 stored as 1024",          stored_res(1025),        1024),
+        ("res 2047 stored as 1024",          stored_res(2047),        1024),
+        ("res 2048 has field 0",             stored_res(2048),           1),
+        ("level holds res on assignment",    [Level(0).res, Level(2047).res], [1, 1024]),
+        ("scale of held res",                scale(0xFFFF, 0x7FF),   (1023, 252)),
+        ("direct with held res",             corner_index(Level(0, 0, True, True), 1, 1, 1), 7),
         ("direct corner index",              corner_index(Level(63, 0, True, True), 63, 63, 63), 262143),
         ("direct bit ignored at 64",         corner_index(Level(64, 0, True, True), 0, 1, 0), 0x379B1),
         ("hashed corner index",              corner_index(Level(64, 0, True, True), 1, 1, 1),
diff --git a/rtl/hge_regs.sv b/rtl/hge_regs.sv
index 59e8748..51d9cd5 100644
--- a/rtl/hge_regs.sv
+++ b/rtl/hge_regs.sv
@@ -93,6 +93,19 @@ module hge_regs
   logic [LEVELS-1:0] miss_event;
   logic [LEVELS-1:0][31:0] misses;
 
+  // Resolution held to 1 to 1,024
+  logic [10:0] write_resolution;
+
+  always_comb begin
+    if (access_write_data[10:0] == 11'd0) begin
+      write_resolution = 11'd1;
+    end else if (access_write_data[10] && (access_write_data[9:0] != 10'd0)) begin
+      write_resolution = 11'd1024;
+    end else begin
+      write_resolution = access_write_data[10:0];
+    end
+  end
+
   // Miss events
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -120,7 +133,7 @@ module hge_regs
       end else begin
         if (write && level_space && (level_select == 4'(level))) begin
           case (field_select)
-            2'd0: level_res[level]  <= access_write_data[10:0];
+            2'd0: level_res[level]  <= write_resolution;
             2'd1: level_base[level] <= {access_write_data[31:1], 1'b0};
             2'd2: begin
               level_enable[level] <= access_write_data[0];
diff --git a/tb/hge_tb.sv b/tb/hge_tb.sv
index 602328a..d91f73c 100644
--- a/tb/hge_tb.sv
+++ b/tb/hge_tb.sv
@@ -263,7 +263,7 @@ module hge_tb;
     end else if (word >= ADDRESS_LEVEL && word < ADDRESS_LEVEL + 12'h100) begin
       level = int'(word[7:4]);
       case (word[3:2])
-        2'd0: level_res[level] = data[10:0];
+        2'd0: level_res[level] = stored_res(data[10:0]);
         2'd1: level_base[level] = {data[31:1], 1'b0};
         2'd2: begin
           level_enable[level] = data[0];
@@ -1661,11 +1661,21 @@ module hge_tb;
   // Test: extreme resolutions, direct and hashed indexing
   // ==========================================================================
 
+  // LEVEL_RES writes and the values they store
+  logic [31:0] res_written [10] = '{32'd0, 32'd1, 32'd2, 32'd1023, 32'd1024, 32'd1025, 32'd2047, 32'd2048,
+                                    32'hffff_f800, 32'h8000_0401};
+  int          res_stored  [10] = '{1, 1, 2, 1023, 1024, 1024, 1024, 1, 1, 1024};
+
+  int          held_levels [5] = '{1, 2, 4, 12, 13};
+  logic [31:0] held_writes [5] = '{32'd2048, 32'd0, 32'd2047, 32'd1025, 32'hffff_ffff};
+
   task automatic test_extremes();
     logic [15:0] corners [11] = '{16'h0000, 16'h0001, 16'h00ff, 16'h3fff, 16'h4000, 16'h7fff, 16'h8000,
                                   16'hbfff, 16'hffc0, 16'hfffe, 16'hffff};
     logic [47:0] samples [$];
     longint      reads_before;
+    logic [31:0] data;
+    logic [31:0] modelled;
 
     configure(CONFIG_EXTREMES);
     axi_mode(80, 80, 1, 16, 1);
@@ -1720,6 +1730,36 @@ module hge_tb;
     if (axi.read_count != reads_before)
       check_fail("reads with every level disabled");
     check_counters();
+
+    // LEVEL_RES held to 1 to 1024 on write
+    reg_write(ADDRESS_CTRL, 32'h0);
+    foreach (res_written[n]) begin
+      reg_write(ADDRESS_LEVEL + 12'h30, res_written[n]);
+      reg_read(ADDRESS_LEVEL + 12'h30, data);
+      modelled = expected_register(ADDRESS_LEVEL + 12'h30, 1);
+      if (data !== 32'(res_stored[n]) || modelled !== 32'(res_stored[n]))
+        check_fail($sformatf("LEVEL_RES[3] written %h reads %0d, expected %0d (model %0d)", res_written[n], data,
+                             res_stored[n], modelled));
+    end
+
+    // Features of levels written out of range
+    axi.forbidden_low.delete();
+    axi.forbidden_high.delete();
+    axi.forbidden_low.push_back(32'h0700_0000);
+    axi.forbidden_high.push_back(32'h0708_0000);
+    axi.forbidden_low.push_back(32'h0900_0000);
+    axi.forbidden_high.push_back(32'h0908_0000);
+    configure(CONFIG_EXTREMES);
+    reg_write(ADDRESS_CTRL, 32'h0);
+    foreach (held_levels[n])
+      reg_write(ADDRESS_LEVEL + 12'(16 * held_levels[n]), held_writes[n]);
+    reg_write(ADDRESS_CTRL, 32'h3);
+    foreach (held_levels[n])
+      reg_expect(ADDRESS_LEVEL + 12'(16 * held_levels[n]));
+    foreach (samples[n])
+      push_position(samples[n]);
+    drain();
+    check_counters();
   endtask
 
   // ==========================================================================
diff --git a/tb/hge_tb_model.sv b/tb/hge_tb_model.sv
index 71542de..a825674 100644
--- a/tb/hge_tb_model.sv
+++ b/tb/hge_tb_model.sv
@@ -79,6 +79,15 @@ package hge_tb_model;
   logic        level_direct [LEVELS];
   bit          errors_active = 0;
 
+  // Written field held to 1 to 1024
+  function automatic logic [10:0] stored_res(logic [10:0] field);
+    if (field == 11'd0)
+      return 11'd1;
+    if (field > 11'd1024)
+      return 11'd1024;
+    return field;
+  endfunction
+
   function automatic void config_reset();
     for (int level = 0; level < LEVELS; level++) begin
       level_res[level]    = 11'd1;

diff --git a/rtl/tdmd_regs.sv b/rtl/tdmd_regs.sv
index 68cc118..5bec6d3 100644
--- a/rtl/tdmd_regs.sv
+++ b/rtl/tdmd_regs.sv
@@ -72,6 +72,7 @@ module tdmd_regs #(
   logic       config_hit;
   logic       carrier_hit;
   logic       read_only;
+  logic       status_hit;
   logic       known;
   logic       error;
 
@@ -80,6 +81,7 @@ module tdmd_regs #(
   always_comb begin
     config_hit = 1'b0;
     read_only  = 1'b0;
+    status_hit = 1'b0;
     case (word)
       ID_WORD:     read_only  = 1'b1;
       EARLY_WORD:  config_hit = 1'b1;
@@ -88,7 +90,7 @@ module tdmd_regs #(
       DEMAP_WORD:  config_hit = 1'b1;
       OFFSET_WORD: config_hit = 1'b1;
       LOCK_WORD:   config_hit = 1'b1;
-      STATUS_WORD: read_only  = 1'b1;
+      STATUS_WORD: status_hit = 1'b1;
       STICKY_WORD: config_hit = 1'b1;
       default:     ;
     endcase
@@ -96,7 +98,7 @@ module tdmd_regs #(
 
   // 0x100 to 0x17C
   assign carrier_hit = (paddr[11:7] == 5'b00010);
-  assign known       = config_hit | read_only | carrier_hit;
+  assign known       = config_hit | read_only | status_hit | carrier_hit;
   assign error       = ~known | (pwrite & (read_only | carrier_hit));
 
   // wait states
@@ -214,6 +216,23 @@ module tdmd_regs #(
     endcase
   end
 
+  // lock-loss flags, write one to clear
+  logic [1:0] lock_last;
+  logic [1:0] lost;
+  logic [1:0] lost_clear;
+
+  assign lost_clear = (write_done & status_hit) ? {pwdata[7], pwdata[5]} : 2'b0;
+
+  always_ff @(posedge pclk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_last <= 2'b0;
+      lost      <= 2'b0;
+    end else begin
+      lock_last <= status_lock;
+      lost      <= (lock_last & ~status_lock) | (lost & ~lost_clear);
+    end
+  end
+
   // CARRIER snapshot
   assign carrier_request  = psel & ~pwrite & carrier_hit & ~dmd_reset;
   assign carrier_complete = done & ~pwrite & carrier_hit;
@@ -254,7 +273,9 @@ module tdmd_regs #(
         read_value[0]    = dmd_reset;
         read_value[1]    = config_busy;
         read_value[4]    = status_lock[0];
+        read_value[5]    = lost[0];
         read_value[6]    = status_lock[1];
+        read_value[7]    = lost[1];
         read_value[11:8] = status_aligned;
       end
       STICKY_WORD: begin

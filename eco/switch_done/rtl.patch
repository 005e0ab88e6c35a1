--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -85,11 +85,14 @@
     .q     (irq_seen)
   );
 
+  logic switch_done;
+  logic switch_ie;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= irq_seen;
+      irq <= irq_seen | (switch_done & switch_ie);
     end
   end
 
@@ -99,8 +102,8 @@
   logic        switch_settled;
 
   assign switch_settled  = clk_sel ? (running_b & ~running_a) : (running_a & ~running_b);
-  assign clk_sel_word    = {31'd0, clk_sel};
-  assign clk_status_word = {30'd0, ~switch_settled, running_b};
+  assign clk_sel_word    = {30'd0, switch_ie, clk_sel};
+  assign clk_status_word = {29'd0, switch_done, ~switch_settled, running_b};
 
   // --------------------------------------------------------------------------
   // Transaction sequence
@@ -257,15 +260,52 @@
   // Only both reset pins together return the core clock to source A
   logic select_direct;
   logic select_checked;
+  logic select_taken;
 
   assign select_direct  = (state == DECODE) & write & strobe_ok & local_select & ~core_rst_n;
   assign select_checked = (state == CORE_ACCESS) & select_check & ctl_done & ~ctl_err;
+  assign select_taken   = select_direct | select_checked;
 
   always_ff @(posedge clk or negedge sel_rst_n) begin
     if (!sel_rst_n) begin
-      clk_sel <= 1'b0;
-    end else if (select_direct || select_checked) begin
-      clk_sel <= data[0];
+      clk_sel   <= 1'b0;
+      switch_ie <= 1'b0;
+    end else if (select_taken) begin
+      clk_sel   <= data[0];
+      switch_ie <= data[1];
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Switch done
+  // --------------------------------------------------------------------------
+
+  // A taken write that names the other source starts a switch and clears
+  // SWITCH_DONE in the same cycle, ahead of a set, so that the bit never
+  // reports an earlier switch. A write-one clear loses to a set.
+  logic switch_start;
+  logic switch_pending;
+  logic switch_set;
+  logic done_clear;
+
+  assign switch_start = select_taken & (data[0] != clk_sel);
+  assign switch_set   = switch_pending & switch_settled;
+  assign done_clear   = (state == DECODE) & write & strobe_ok & local_status & data[2];
+
+  always_ff @(posedge clk or negedge sel_rst_n) begin
+    if (!sel_rst_n) begin
+      switch_pending <= 1'b0;
+      switch_done    <= 1'b0;
+    end else begin
+      if (switch_start) begin
+        switch_pending <= 1'b1;
+        switch_done    <= 1'b0;
+      end else if (switch_set) begin
+        switch_pending <= 1'b0;
+        switch_done    <= 1'b1;
+      end else if (done_clear) begin
+        switch_done    <= 1'b0;
+      end
     end
   end
 

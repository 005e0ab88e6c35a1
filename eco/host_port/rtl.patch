--- a/rtl/axil_slave.sv
+++ b/rtl/axil_slave.sv
@@ -208,9 +208,18 @@
             // A select write in core reset cannot race a sweep, so it applies at once
             response_err <= ~local_select;
           end else begin
+            // Until the selected source runs alone the core clock may be
+            // stopped, so the access ends at once with SLVERR and never
+            // waits on the bridge. A select write is refused with it, since
+            // a reversal with the new source's enable in flight can open
+            // both clock gates.
             select_check <= local_select;
-            ctl_req      <= 1'b1;
-            state        <= CORE_ACCESS;
+            if (switch_settled) begin
+              ctl_req <= 1'b1;
+              state   <= CORE_ACCESS;
+            end else begin
+              response_err <= 1'b1;
+            end
           end
         end
 

diff -ruN a/rtl/top/aou_receive.sv b/rtl/top/aou_receive.sv
--- a/rtl/top/aou_receive.sv	2026-12-23 06:00:59.990889388 +0000
+++ b/rtl/top/aou_receive.sv	2026-12-23 06:13:07.185924834 +0000
@@ -17,6 +17,7 @@
 );
 
   localparam int HASH_WIDTH = 2 + BUCKET_WIDTH;
+  localparam int PROGRESS_RUN = 20;
 
   // line hash
   logic [HASH_WIDTH-1:0] rx_hash;
@@ -49,6 +50,25 @@
   assign head_next = tail_valid | take | (head_valid & ~admit);
   assign tail_next = (tail_valid & ~admit) | tail_load;
 
+  // forward progress
+  // after PROGRESS_RUN admissions in a row, rx_ready is held low for one
+  // cycle, so the stream leaves a cycle without a fast tag for the woken
+  // waiters. the hold joins the registered stop term, off the rx_valid path.
+  localparam int RUN_WIDTH = $clog2(PROGRESS_RUN + 1);
+
+  logic [RUN_WIDTH-1:0] run_count;
+  logic                 run_hold;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      run_count <= '0;
+      run_hold <= 1'b0;
+    end else begin
+      run_count <= admit ? run_count + 1'b1 : '0;
+      run_hold <= admit && run_count == RUN_WIDTH'(PROGRESS_RUN - 3);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       head_valid <= 1'b0;
@@ -57,7 +77,7 @@
     end else begin
       head_valid <= head_next;
       tail_valid <= tail_next;
-      rx_ready <= ~tail_next & core_ready & ~stop;
+      rx_ready <= ~tail_next & core_ready & ~(stop | run_hold);
     end
   end
 
@@ -89,6 +109,7 @@
   always_ff @(posedge clk) begin
     if (checking && !reset) begin
       assert (!(take && tail_valid && !admit));
+      assert (run_count <= RUN_WIDTH'(PROGRESS_RUN));
     end
   end
 

LOAD answer: a LOAD written while a command waits on the core's side of the load crossing completes with
apb_pslverr and is dropped, and load held shows every waiting command (release 1.3)

--- a/rtl/cdfa_apb_regs.sv
+++ b/rtl/cdfa_apb_regs.sv
@@ -464,7 +464,7 @@
     end
   end
 
-  // Configuration writes wait for the image transfer and load writes for the core.
+  // Configuration writes wait for the image transfer and load writes for the core's answer.
   // Every other access is answered in the cycle after it reaches the pin registers.
   always_comb begin
     respond = 1'b0;
@@ -476,7 +476,7 @@
         respond = config_write;
       end else if (hit_load & pstrb_q[0]) begin
         respond = load_refused | load_taken;
-        respond_error = load_refused;
+        respond_error = load_refused | (load_taken & load_reject_c);
       end else begin
         respond = 1'b1;
       end
@@ -501,6 +501,7 @@
   logic image_ack_c;
   logic load_req_c;
   logic load_ack_c;
+  logic load_reject_c;
   logic status_req_c;
   logic status_ack_c;
 
@@ -580,13 +581,15 @@
 
   // load command, core side
 
+  logic load_arrive;
   logic load_accept;
 
-  assign load_accept = load_req_c & ~load_ack_c & ~load_valid & ~idle_c;
+  assign load_arrive = load_req_c & ~load_ack_c & ~idle_c;
+  assign load_accept = load_arrive & ~load_valid;
 
-  // The command is acknowledged when it enters load_valid, where it waits for its hold
-  // to clear, and it is kept through an apb reset. The request cannot be taken twice,
-  // because the reset holds idle_c high until the request has been seen low.
+  // A command enters load_valid only when it is empty, waits there for its hold to clear,
+  // and is kept through an apb reset. A request cannot be answered twice, because the
+  // reset holds idle_c high until the request has been seen low.
   always_ff @(posedge clk) begin
     if (rst) begin
       load_valid <= 1'b0;
@@ -605,16 +608,25 @@
     end
   end
 
+  // a command that finds the previous one still waiting is acknowledged as rejected
   always_ff @(posedge clk) begin
     if (idle_c) begin
       load_ack_c <= 1'b0;
-    end else if (load_accept) begin
+    end else if (load_arrive) begin
       load_ack_c <= 1'b1;
     end else if (!load_req_c) begin
       load_ack_c <= 1'b0;
     end
   end
 
+  // The reject flag has no reset. The apb side reads it while its copy of the acknowledge
+  // is high, which lasts up to two pclk cycles after a core reset has cleared load_ack_c.
+  always_ff @(posedge clk) begin
+    if (load_arrive) begin
+      load_reject_c <= load_valid;
+    end
+  end
+
   // core status, core side
 
   logic [STATUS_BITS-1:0] status_now;
--- a/rtl/cdfa_context_store.sv
+++ b/rtl/cdfa_context_store.sv
@@ -422,7 +422,7 @@
       ld_start <= load_take;
       load_done <= load_finish;
       load_error <= load_finish & load_fault;
-      load_held <= load_valid & load_hold[load_set];
+      load_held <= load_valid & ~load_take;
       if (load_take) begin
         load_active <= 1'b1;
         load_store <= load_set;

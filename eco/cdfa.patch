LOAD answer: a LOAD written while a command waits on the core's side of the load crossing completes with
apb_pslverr and is dropped, and load held shows every waiting command (release 1.3). The benches follow
the retry rule, hold every APB access to the specification's wait-state table, and the register and context
store unit benches add a directed check for each case of the design review's LOAD answer table.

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
diff --git a/tb/cdfa_tb.sv b/tb/cdfa_tb.sv
index 5046f89..95d3e22 100644
--- a/tb/cdfa_tb.sv
+++ b/tb/cdfa_tb.sv
@@ -278,14 +278,12 @@ module cdfa_tb;
   int intake_low_cycles = 0;
   int intake_stop_frames [$];
 
-  // replay offered this many frames ahead of the decisions read
-  int replay_ahead = 0;
-
   // LOAD writes back to back, in the run's own order or else the case's
   bit queued_loads = 1'b0;
   int queued_sets [$];
   int reloaded_set = -1;
   int encode_follow_set = -1;
+  int load_rejections = 0;
 
   always #(period_ns / 2.0) clk = ~clk;
 
@@ -442,20 +440,40 @@ module cdfa_tb;
     write_register(REG_IRQ_ENABLE, 32'h1);
   endtask
 
-  // retries while the core still reports its reset
-  task automatic issue_load(input int set, output bit accepted);
+  task automatic wait_status_clear(input int index, output bit cleared);
+    logic [31:0] status;
+    cleared = 1'b0;
+    for (int poll = 0; poll < 10000 && !cleared; poll++) begin
+      read_register(REG_STATUS, status);
+      cleared = !status[index];
+    end
+  endtask
+
+  // A LOAD that ends with pslverr was dropped. The write is repeated after the core reset
+  // when STATUS shows one, and otherwise once load held reads 0.
+  task automatic issue_load(input int set, output bit accepted, output int rejected);
     logic [31:0] data;
+    logic [31:0] status;
     logic slverr;
+    bit cleared;
     accepted = 1'b0;
-    for (int attempt = 0; attempt < 40 && !accepted; attempt++) begin
+    rejected = 0;
+    cleared = 1'b1;
+    while (!accepted && cleared && rejected < 40) begin
       u_apb.access(1'b1, REG_LOAD, 32'(set), data, slverr);
-      if (!slverr)
+      if (!slverr) begin
         accepted = 1'b1;
-      else
-        pclocks(8);
+      end else begin
+        rejected++;
+        load_rejections++;
+        read_register(REG_STATUS, status);
+        wait_status_clear(status[6] ? 6 : 5, cleared);
+        if (!cleared)
+          fail($sformatf("LOAD of set %0d rejected and STATUS bit %0d never read 0", set, status[6] ? 6 : 5));
+      end
     end
     if (!accepted)
-      fail($sformatf("LOAD of set %0d refused with pslverr 40 times", set));
+      fail($sformatf("LOAD of set %0d not taken after %0d rejected writes", set, rejected));
   endtask
 
   task automatic wait_load(input int set, input bit expect_error);
@@ -480,8 +498,9 @@ module cdfa_tb;
 
   task automatic run_loads();
     bit accepted;
+    int rejected;
     for (int i = 0; i < load_count; i++) begin
-      issue_load(int'(load_list[i][1:0]), accepted);
+      issue_load(int'(load_list[i][1:0]), accepted, rejected);
       if (accepted)
         wait_load(int'(load_list[i][1:0]), 1'b0);
     end
@@ -530,9 +549,11 @@ module cdfa_tb;
     return text;
   endfunction
 
-  // every LOAD written at once, each write waiting while another load is held
+  // every LOAD written at once, a rejected one written again once load held reads 0
   task automatic run_queued_loads();
     bit accepted;
+    int rejected;
+    int rejected_total;
     bit finished;
     bit seen_loaded;
     bit seen_cleared;
@@ -545,11 +566,15 @@ module cdfa_tb;
       for (int i = 0; i < load_count; i++)
         order.push_back(int'(load_list[i][1:0]));
     sets = '0;
+    rejected_total = 0;
     u_memory.mark();
     foreach (order[i]) begin
-      issue_load(order[i], accepted);
+      issue_load(order[i], accepted, rejected);
+      rejected_total += rejected;
       sets[order[i]] = 1'b1;
     end
+    $display("%t %0d LOADs written back to back, %0d writes rejected and repeated", $realtime, order.size(),
+             rejected_total);
 
     // STATUS can show no load for a moment between two queued loads, so the queue counts
     // as finished only once every burst has been asked for. A load of a set that is
@@ -584,8 +609,9 @@ module cdfa_tb;
   task automatic error_load();
     logic [31:0] data;
     bit accepted;
+    int rejected;
     u_memory.read_error_sets = 4'b1000;
-    issue_load(3, accepted);
+    issue_load(3, accepted, rejected);
     if (accepted)
       wait_load(3, 1'b1);
     u_memory.read_error_sets = 4'b0000;
@@ -685,6 +711,7 @@ module cdfa_tb;
     logic [31:0] status;
     longint write_cycle;
     bit accepted;
+    int rejected;
     bit held_seen;
     while (u_replay.frames_done < frame && !checker_abort)
       clocks(16);
@@ -695,7 +722,7 @@ module cdfa_tb;
     write_cycle = clk_cycle;
     release_on_irq_frames = frame + 1;
     release_on_irq = 1'b1;
-    issue_load(0, accepted);
+    issue_load(0, accepted, rejected);
     held_seen = 1'b0;
     for (int poll = 0; poll < 6; poll++) begin
       read_register(REG_STATUS, status);
@@ -723,31 +750,49 @@ module cdfa_tb;
   endtask
 
   // A LOAD of the refresh target while its frame encodes must wait until the save ends. A
-  // second LOAD written behind it must wait until that load has started.
+  // second LOAD written while it is held is rejected, and its retry can be taken only
+  // once the held load has started, so after the save.
   task automatic load_during_encode(input int frame);
     int target;
     int saves_before;
     int responses_before;
     int responses;
+    int replay_before;
     bit accepted;
+    bit held;
+    int rejected;
+    logic [31:0] status;
     int order [$];
     target_load_running = 1'b1;
     target = int'(frame_list[frame][164:163]);
     saves_before = u_memory.aw_count;
     responses_before = u_memory.b_count;
     u_memory.mark();
-    issue_load(target, accepted);
+    issue_load(target, accepted, rejected);
     order.push_back(target);
     if (encode_follow_set >= 0) begin
-      issue_load(encode_follow_set, accepted);
+      held = 1'b0;
+      for (int poll = 0; poll < 100 && !held; poll++) begin
+        read_register(REG_STATUS, status);
+        held = status[5];
+      end
+      if (!held)
+        fail($sformatf("STATUS 0x%08h never showed the load of target C%0d held", status, target));
+      replay_before = u_replay.position;
+      issue_load(encode_follow_set, accepted, rejected);
       order.push_back(encode_follow_set);
       responses = u_memory.b_count - responses_before;
+      if (rejected == 0)
+        fail($sformatf("LOAD of C%0d written while the load of target C%0d was held was taken at once",
+                       encode_follow_set, target));
+      if (u_replay.position == replay_before)
+        fail($sformatf("no replay beat was taken while the LOAD of C%0d waited for its retry", encode_follow_set));
       if (responses < 48)
-        fail($sformatf("LOAD of C%0d behind the held load of target C%0d completed with %0d of the 48 save responses in",
+        fail($sformatf("LOAD of C%0d behind the held load of target C%0d taken with %0d of the 48 save responses in",
                        encode_follow_set, target, responses));
       else
-        $display("%t LOAD of C%0d behind the held load of target C%0d completed after the save's %0d responses",
-                 $realtime, encode_follow_set, target, responses);
+        $display("%t LOAD of C%0d behind the held load of target C%0d taken after %0d rejected writes and the save's %0d responses, %0d replay beats meanwhile",
+                 $realtime, encode_follow_set, target, rejected, responses, u_replay.position - replay_before);
     end
     while (!(u_memory.ar_since_mark > 0 || checker_abort))
       @(posedge clk);
@@ -868,8 +913,8 @@ module cdfa_tb;
       foreach (intake_hold_frames[i])
         if (intake_hold_frames[i] == frame)
           check_intake_capacity(frame + 3);
-      if (u_replay.release_frames < frame + 1 + replay_ahead)
-        u_replay.release_frames = frame + 1 + replay_ahead;
+      if (u_replay.release_frames < frame + 1)
+        u_replay.release_frames = frame + 1;
       if (target_load_test && !target_load_done && frame_list[frame][162] && frame_list[frame][164:163] != 0) begin
         target_load_done = 1'b1;
         fork
@@ -1127,6 +1172,7 @@ module cdfa_tb;
 
   task automatic run_core_reset();
     bit accepted;
+    int rejected;
     logic [31:0] data;
     case_name = "reset";
     load_case(case_name);
@@ -1154,7 +1200,7 @@ module cdfa_tb;
     $display("%t STATUS 0x%08h in the first pclk cycle after the core reset", $realtime, data);
 
     // a core reset during the first load burst
-    issue_load(int'(load_list[0][1:0]), accepted);
+    issue_load(int'(load_list[0][1:0]), accepted, rejected);
     while (!(u_memory.r_beats > 0 && u_memory.r_beats % 16 == 5))
       @(posedge clk);
     $display("%t core reset during an AXI read burst (%0d beats returned)", $realtime, u_memory.r_beats);
@@ -1373,7 +1419,6 @@ module cdfa_tb;
     queued_loads = 1'b1;
     target_load_test = 1'b1;
     encode_follow_set = 0;
-    replay_ahead = 1;
     u_bytes.ready_percent = 60;
     run_case(1'b0);
   endtask
@@ -1430,6 +1475,7 @@ module cdfa_tb;
         $display("%t BENCH ERROR: watchdog expired (%0d bytes of %0d and %0d of %0d, %0d frames checked, token beat %0d, replay beat %0d)",
                  $realtime, u_bytes.position[0], u_bytes.expected_count(0), u_bytes.position[1],
                  u_bytes.expected_count(1), frames_checked, u_tokens.position, u_replay.position);
+        u_apb.summary();
         $display("BENCH FAIL");
         $finish;
       end
@@ -1468,6 +1514,8 @@ module cdfa_tb;
     endcase
 
     $display("%t %0d stops of the token stream judged", $realtime, intake_stop_frames.size());
+    $display("%t %0d LOAD writes rejected and repeated", $realtime, load_rejections);
+    u_apb.summary();
     errors += u_apb.errors + u_memory.errors + u_bytes.errors + u_reset_checker.errors;
     $display("%t %0d cycles, %0d errors", $realtime, clk_cycle, errors);
     $display("FIGURE cycles %0d", clk_cycle);
diff --git a/tb/cdfa_tb_apb_manager.sv b/tb/cdfa_tb_apb_manager.sv
index acd6ee7..5a90247 100644
--- a/tb/cdfa_tb_apb_manager.sv
+++ b/tb/cdfa_tb_apb_manager.sv
@@ -13,11 +13,19 @@ module cdfa_tb_apb_manager (
   input  logic        apb_pslverr
 );
 
+  // longest wait of each access, in wait states
+  localparam int READ_WAITS = 2;
+  localparam int WRITE_WAITS = 2;
+  localparam int CONFIG_WAITS = 7;
+  localparam int LOAD_WAITS = 5;
+
   int timeout_cycles = 200000;
   int errors = 0;
   int accesses = 0;
   int next_ticket = 0;
   int serving = 0;
+  int longest_wait [4] = '{0, 0, 0, 0};
+  int breaches = 0;
 
   initial begin
     apb_psel = 1'b0;
@@ -47,10 +55,40 @@ module cdfa_tb_apb_manager (
     serving++;
   endtask
 
+  // read, plain write, SET_BASE or MAP, LOAD
+  function automatic int access_kind(input bit write, input logic [11:0] address, input logic [3:0] strobe);
+    if (!write)
+      return 0;
+    if (address[11:2] == 10'h004 && strobe[0])
+      return 3;
+    if (address[11:4] == 8'h03 || address[11:6] == 6'h01)
+      return 2;
+    return 1;
+  endfunction
+
+  function automatic int wait_limit(input int kind);
+    case (kind)
+      0: return READ_WAITS;
+      2: return CONFIG_WAITS;
+      3: return LOAD_WAITS;
+      default: return WRITE_WAITS;
+    endcase
+  endfunction
+
+  function automatic string describe(input bit write, input logic [11:0] address, input logic [31:0] data);
+    if (!write)
+      return $sformatf("read of 0x%03h", address);
+    if (address[11:2] == 10'h004)
+      return $sformatf("LOAD write of set %0d", data[1:0]);
+    return $sformatf("write of 0x%08h to 0x%03h", data, address);
+  endfunction
+
   // drives 1 ns after a pclk edge and samples pready at the falling edge
   task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                         output logic [31:0] rdata, output logic slverr);
-    int waited;
+    int waits;
+    int kind;
+    int limit;
     bit finished;
     acquire();
     @(posedge pclk);
@@ -61,26 +99,41 @@ module cdfa_tb_apb_manager (
     apb_paddr = address;
     apb_pwdata = write ? data : 32'h0;
     apb_pstrb = write ? 4'hF : 4'h0;
+    kind = access_kind(write, address, apb_pstrb);
+    limit = wait_limit(kind);
     @(posedge pclk);
     #1.0;
     apb_penable = 1'b1;
-    waited = 0;
+    waits = 0;
     finished = 1'b0;
     rdata = 32'h0;
     slverr = 1'b0;
-    while (!finished && waited < timeout_cycles) begin
+
+    // A breach is reported when it happens, because an access that waits on the core may
+    // never end once the bench itself waits on the bus.
+    while (!finished && waits < timeout_cycles) begin
       @(negedge pclk);
       if (apb_pready) begin
         rdata = apb_prdata;
         slverr = apb_pslverr;
         finished = 1'b1;
+      end else begin
+        waits++;
+        if (waits == limit + 1) begin
+          breaches++;
+          report($sformatf("%s has reached wait state %0d, beyond the limit of %0d", describe(write, address, data),
+                           waits, limit));
+        end
       end
       @(posedge pclk);
       #1.0;
-      waited++;
     end
     if (!finished)
-      report($sformatf("access to 0x%03h not completed after %0d pclk cycles", address, waited));
+      report($sformatf("%s not completed after %0d pclk cycles", describe(write, address, data), waits));
+    else if (waits > limit)
+      $display("%t apb: %s completed after %0d wait states", $realtime, describe(write, address, data), waits);
+    if (waits > longest_wait[kind])
+      longest_wait[kind] = waits;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
@@ -88,6 +141,11 @@ module cdfa_tb_apb_manager (
     release_bus();
   endtask
 
+  task automatic summary();
+    $display("%t apb: %0d accesses, longest wait states: read %0d, write %0d, SET_BASE or MAP %0d, LOAD %0d, %0d over the limit",
+             $realtime, accesses, longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3], breaches);
+  endtask
+
   task automatic write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] rdata;
     logic slverr;
diff --git a/tb/unit/cdfa_apb_regs_tb.sv b/tb/unit/cdfa_apb_regs_tb.sv
index c5423ef..f5017db 100644
--- a/tb/unit/cdfa_apb_regs_tb.sv
+++ b/tb/unit/cdfa_apb_regs_tb.sv
@@ -29,7 +29,7 @@ module cdfa_apb_regs_tb;
 
   logic [3:0]       loaded = '0;
   logic             load_active = 1'b0;
-  logic             load_held = 1'b0;
+  logic             load_held;
   logic             load_done = 1'b0;
   logic             load_error = 1'b0;
   logic             save_done = 1'b0;
@@ -49,6 +49,16 @@ module cdfa_apb_regs_tb;
   logic [1:0]       token_error_inc = '0;
   logic [1:0]       replay_error = '0;
 
+  // longest wait of each access, in wait states
+  localparam int READ_WAITS = 2;
+  localparam int WRITE_WAITS = 2;
+  localparam int CONFIG_WAITS = 2;
+  localparam int CONFIG_TRANSFER_WAITS = 7;
+  localparam int LOAD_WAITS = 5;
+  localparam int LOAD_QUICK_WAITS = 2;
+  localparam int LEAST_WAITS = 2;
+  localparam int HOLD_FOREVER = 1_000_000;
+
   int errors = 0;
   int loads_seen = 0;
   int load_delay = 0;
@@ -57,6 +67,11 @@ module cdfa_apb_regs_tb;
   realtime reset_end_time = 0;
   logic [1:0] last_load_set;
   bit wrong_reference = 1'b0;
+  int loaded_sets [$];
+  longint clk_cycle = 0;
+  longint start_cycle = -1;
+  realtime start_time [4] = '{0, 0, 0, 0};
+  longint  start_cycle_of [4] = '{0, 0, 0, 0};
 
   always #0.476 clk = ~clk;
 
@@ -123,19 +138,187 @@ module cdfa_apb_regs_tb;
     .replay_error          (replay_error)
   );
 
-  // context store stand-in: takes a load after load_delay cycles
-  assign load_ready = load_valid & (ready_count >= load_delay);
+  // Context store stand-in: takes a load after load_delay cycles and shows a waiting
+  // command as held from its second cycle. With align_start set it takes the waiting
+  // command align_offset cycles after the next request reaches the core instead, where -1
+  // is the cycle before, seen at the first stage of the core's synchronizer.
+  bit   align_start = 1'b0;
+  int   align_offset = 0;
+  int   since_arrival = 0;
+  logic arrival_now;
+  logic arrival_next;
+  logic align_fire;
+
+  assign arrival_now = dut.load_req_c & ~dut.load_ack_c & ~dut.idle_c;
+  assign arrival_next = dut.u_load_req_sync.stage1 & ~dut.load_req_c & ~dut.load_ack_c & ~dut.idle_c;
+  assign align_fire = align_offset < 0 ? arrival_next : align_offset == 0 ? arrival_now : since_arrival == align_offset;
+  assign load_ready = load_valid & (align_start ? align_fire : ready_count >= load_delay);
+
+  always @(posedge clk) begin
+    if (arrival_now && load_valid) begin
+      since_arrival <= 1;
+    end else if (since_arrival > 0) begin
+      since_arrival <= since_arrival + 1;
+    end
+  end
 
   always @(posedge clk) begin
+    clk_cycle <= clk_cycle + 1;
     if (rst || !load_valid) begin
       ready_count <= 0;
     end else begin
       ready_count <= ready_count + 1;
     end
+    if (rst) begin
+      load_held <= 1'b0;
+    end else begin
+      load_held <= load_valid & ~load_ready;
+    end
     if (!rst && load_valid && load_ready) begin
       loads_seen <= loads_seen + 1;
       last_load_set <= load_set;
       last_load_time <= $realtime;
+      loaded_sets.push_back(int'(load_set));
+      start_cycle <= clk_cycle;
+      start_time[load_set] <= $realtime;
+      start_cycle_of[load_set] <= clk_cycle;
+    end
+  end
+
+  // Load requests as they reach the core, with whether a command was waiting there. The
+  // request is seen through the core's own synchronizer.
+  int      arrivals = 0;
+  bit      arrival_waiting = 1'b0;
+  longint  arrival_cycle = -1;
+
+  always @(posedge clk) begin
+    if (dut.load_req_c && !dut.load_ack_c && !dut.idle_c) begin
+      arrivals <= arrivals + 1;
+      arrival_waiting <= load_valid;
+      arrival_cycle <= clk_cycle;
+    end
+  end
+
+  // the APB copy of load held, with the time of its last change
+  logic    held_copy = 1'b0;
+  realtime held_copy_change = 0;
+
+  always @(posedge pclk) begin
+    if (dut.in_status[5] !== held_copy) begin
+      held_copy <= dut.in_status[5];
+      held_copy_change <= $realtime;
+    end
+  end
+
+  // case labels and their counts
+  string case_name = "";
+  int case_passed = 0;
+  int case_failed = 0;
+
+  task automatic begin_case(input string name);
+    case_name = name;
+    case_passed = 0;
+    case_failed = 0;
+  endtask
+
+  task automatic end_case();
+    $display("CASE %s: %0d passed, %0d failed", case_name, case_passed, case_failed);
+    case_name = "";
+  endtask
+
+  task automatic check(input bit condition, input string what);
+    if (condition) begin
+      case_passed++;
+    end else begin
+      case_failed++;
+      fail(what);
+    end
+  endtask
+
+  // Wait states of every access, counted at the pins in the middle of each pclk cycle,
+  // because the driver's assignments act at once. A LOAD that finds the core in reset and
+  // a configuration write that meets no image transfer have the short limits.
+  int      monitor_waits = 0;
+  int      monitor_cycle = 0;
+  bit      monitor_open = 1'b0;
+  bit      monitor_write;
+  logic [11:0] monitor_address;
+  logic [3:0]  monitor_strobe;
+  bit      monitor_in_reset;
+  bit      monitor_image_busy;
+  bit      monitor_breached;
+  int      monitor_limit;
+  int      accesses_measured = 0;
+  int      accesses_aborted = 0;
+  int      longest_wait [4] = '{0, 0, 0, 0};
+
+  function automatic int access_kind(input bit write, input logic [11:0] address, input logic [3:0] strobe);
+    if (!write) return 0;
+    if (address[11:2] == 10'h004 && strobe[0]) return 3;
+    if (address[11:4] == 8'h03 || address[11:6] == 6'h01) return 2;
+    return 1;
+  endfunction
+
+  function automatic int access_limit(input int kind, input bit in_reset, input bit image_busy);
+    case (kind)
+      0: return READ_WAITS;
+      2: return image_busy ? CONFIG_TRANSFER_WAITS : CONFIG_WAITS;
+      3: return in_reset ? LOAD_QUICK_WAITS : LOAD_WAITS;
+      default: return WRITE_WAITS;
+    endcase
+  endfunction
+
+  always @(negedge pclk) begin
+    if (!presetn || !apb_psel) begin
+      if (monitor_open) begin
+        accesses_aborted++;
+      end
+      monitor_open = 1'b0;
+    end else if (!apb_penable) begin
+      monitor_open = 1'b1;
+      monitor_write = apb_pwrite;
+      monitor_address = apb_paddr;
+      monitor_strobe = apb_pwrite ? apb_pstrb : 4'b0000;
+      monitor_waits = 0;
+      monitor_cycle = 0;
+      monitor_in_reset = 1'b0;
+      monitor_image_busy = 1'b0;
+      monitor_breached = 1'b0;
+    end else if (monitor_open) begin
+      int kind;
+      monitor_cycle++;
+      if (monitor_cycle == 2) begin
+        monitor_in_reset = dut.core_reset_p;
+      end
+      if (monitor_cycle >= 2) begin
+        monitor_image_busy |= dut.image_busy;
+      end
+      kind = access_kind(monitor_write, monitor_address, monitor_strobe);
+      monitor_limit = access_limit(kind, monitor_in_reset, monitor_image_busy);
+      if (!apb_pready) begin
+        monitor_waits++;
+        if (monitor_waits > monitor_limit && !monitor_breached) begin
+          monitor_breached = 1'b1;
+          check(1'b0, $sformatf("%s of %03x (strobes %b) has reached wait state %0d, beyond the limit of %0d",
+                                monitor_write ? "write" : "read", monitor_address, monitor_strobe, monitor_waits,
+                                monitor_limit));
+        end
+      end else begin
+        if (monitor_waits > longest_wait[kind]) begin
+          longest_wait[kind] = monitor_waits;
+        end
+        check(monitor_waits >= LEAST_WAITS,
+              $sformatf("%s of %03x (strobes %b) answered after %0d wait states, before its pin registers held it",
+                        monitor_write ? "write" : "read", monitor_address, monitor_strobe, monitor_waits));
+        if (!monitor_breached) begin
+          check(monitor_waits <= monitor_limit, "wait states");
+        end else begin
+          $display("%0t %s of %03x completed after %0d wait states", $time, monitor_write ? "write" : "read",
+                   monitor_address, monitor_waits);
+        end
+        accesses_measured++;
+        monitor_open = 1'b0;
+      end
     end
   end
 
@@ -160,30 +343,54 @@ module cdfa_apb_regs_tb;
     $display("%0t ERROR %s", $time, what);
   endtask
 
+  // The pins are driven 1 ns after a pclk edge, because Verilator makes the delayed
+  // assignments of an initial block immediate and the pin registers would race them.
   task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
-    int waited;
     @(posedge pclk);
-    apb_psel <= 1'b1;
-    apb_penable <= 1'b0;
-    apb_pwrite <= write;
-    apb_paddr <= addr;
-    apb_pwdata <= data;
-    apb_pstrb <= write ? strobe : 4'b0000;
+    #1;
+    apb_transfer(write, addr, data, strobe, rdata, slverr);
+  endtask
+
+  // Starts at once and returns 1 ns after the edge that ends the access, so a call right
+  // after another access follows it back to back.
+  task automatic apb_transfer(input logic write, input logic [11:0] addr, input logic [31:0] data,
+                              input logic [3:0] strobe, output logic [31:0] rdata, output logic slverr);
+    int waited;
+    bit finished;
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = write;
+    apb_paddr = addr;
+    apb_pwdata = data;
+    apb_pstrb = write ? strobe : 4'b0000;
     @(posedge pclk);
-    apb_penable <= 1'b1;
+    #1;
+    apb_penable = 1'b1;
     waited = 0;
-    do begin
+    finished = 1'b0;
+    while (!finished && waited < 5000) begin
+      @(negedge pclk);
+      if (apb_pready) begin
+        rdata = apb_prdata;
+        slverr = apb_pslverr;
+        finished = 1'b1;
+      end
       @(posedge pclk);
+      #1;
       waited++;
-    end while (!apb_pready && waited < 5000);
-    if (!apb_pready) begin
+    end
+    if (!finished) begin
       fail($sformatf("apb access to %03x never ended", addr));
     end
-    rdata = apb_prdata;
-    slverr = apb_pslverr;
-    apb_psel <= 1'b0;
-    apb_penable <= 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic apb_abort();
+    #1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
   endtask
 
   task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output logic slverr);
@@ -232,8 +439,8 @@ module cdfa_apb_regs_tb;
   task automatic apb_reset(input int pclk_cycles);
     @(negedge pclk);
     presetn = 1'b0;
-    apb_psel <= 1'b0;
-    apb_penable <= 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
     #(10.0 * pclk_cycles);
     @(negedge pclk);
     presetn = 1'b1;
@@ -259,6 +466,308 @@ module cdfa_apb_regs_tb;
 
   logic [31:0] value;
   logic        slverr;
+  logic [31:0] irq_before;
+
+  // polls STATUS until load held reads as wanted
+  task automatic wait_held(input bit wanted, input string what);
+    logic [31:0] status;
+    int polls = 0;
+    do begin
+      read_value(12'h014, status);
+      polls++;
+    end while (status[5] !== wanted && polls < 50);
+    if (status[5] !== wanted) begin
+      fail($sformatf("%s: STATUS 0x%08x, load held never read %0d", what, status, wanted));
+    end
+  endtask
+
+  // until the stand-in has no command for 20 cycles
+  task automatic wait_store_idle();
+    int quiet = 0;
+    while (quiet < 20) begin
+      @(posedge clk);
+      quiet = load_valid ? 0 : quiet + 1;
+    end
+  endtask
+
+  function automatic int loads_of(input int mark, input int set);
+    int count = 0;
+    for (int i = mark; i < loaded_sets.size(); i++) begin
+      if (loaded_sets[i] == set) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // a: the second LOAD of a back-to-back pair, with the first command's load started in each
+  // clk cycle around the second request's arrival and the APB copy of load held changing
+  // during the second write
+  task automatic case_a();
+    logic [31:0] unused;
+    logic    first_error;
+    logic    second_error;
+    realtime second_start;
+    realtime second_end;
+    int      mark;
+    int      arrivals_before;
+    int      rejected = 0;
+    int      taken = 0;
+    int      start_cycle_hits = 0;
+    int      next_cycle_hits = 0;
+    int      start_during = 0;
+    int      copy_change_during = 0;
+    begin_case("a");
+    for (int delay = 0; delay <= 240; delay++) begin
+      load_delay = delay;
+      mark = loaded_sets.size();
+      arrivals_before = arrivals;
+      @(posedge pclk);
+      #1;
+      apb_transfer(1'b1, 12'h010, 32'h1, 4'hF, unused, first_error);
+      second_start = $realtime;
+      apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, second_error);
+      second_end = $realtime;
+      wait_store_idle();
+      check(!first_error, $sformatf("delay %0d: first LOAD, with the slot free, completed with pslverr", delay));
+      check(arrivals == arrivals_before + 2,
+            $sformatf("delay %0d: %0d requests reached the core", delay, arrivals - arrivals_before));
+      check(second_error == arrival_waiting,
+            $sformatf("delay %0d: second LOAD pslverr %0d, but a command %0s waiting when it reached the core", delay,
+                      second_error, arrival_waiting ? "was" : "was not"));
+      check(loads_of(mark, 1) == 1, $sformatf("delay %0d: %0d loads of the first command", delay, loads_of(mark, 1)));
+      if (second_error) begin
+        rejected++;
+        check(loads_of(mark, 2) == 0, $sformatf("delay %0d: rejected LOAD reached the store", delay));
+      end else begin
+        taken++;
+        check(loads_of(mark, 2) == 1,
+              $sformatf("delay %0d: LOAD completed without pslverr and %0d loads of it started", delay, loads_of(mark, 2)));
+      end
+      if (start_time[1] > second_start && start_time[1] < second_end) begin
+        start_during++;
+      end
+      if (held_copy_change > second_start && held_copy_change < second_end) begin
+        copy_change_during++;
+      end
+    end
+    load_delay = 0;
+
+    // the waiting load started in the cycle before the second request arrives, in its
+    // arrival cycle and in the two after it
+    align_start = 1'b1;
+    for (int repeat_index = 0; repeat_index < 20; repeat_index++) begin
+      for (int offset = -1; offset <= 2; offset++) begin
+        align_offset = offset;
+        since_arrival = 0;
+        mark = loaded_sets.size();
+        @(posedge pclk);
+        #1;
+        apb_transfer(1'b1, 12'h010, 32'h1, 4'hF, unused, first_error);
+        apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, second_error);
+        align_start = 1'b0;
+        wait_store_idle();
+        align_start = 1'b1;
+        check(!first_error && loads_of(mark, 1) == 1,
+              $sformatf("start offset %0d: first LOAD pslverr %0d, %0d loads", offset, first_error, loads_of(mark, 1)));
+        check(start_cycle_of[1] - arrival_cycle == offset,
+              $sformatf("start offset %0d: the waiting load started %0d cycles after the request arrived", offset,
+                        start_cycle_of[1] - arrival_cycle));
+        check(second_error == (offset >= 0),
+              $sformatf("start offset %0d: request arriving %0s the waiting load started got pslverr %0d", offset,
+                        offset < 0 ? "the cycle after" : offset == 0 ? "in the cycle" : "before", second_error));
+        check(loads_of(mark, 2) == (second_error ? 0 : 1),
+              $sformatf("start offset %0d: pslverr %0d and %0d loads of the second LOAD", offset, second_error,
+                        loads_of(mark, 2)));
+      end
+      repeat (repeat_index % 11) @(posedge clk);
+    end
+    align_start = 1'b0;
+    check(rejected > 0 && taken > 0, $sformatf("the sweep gave %0d rejected and %0d taken", rejected, taken));
+    check(start_during > 0, "the held load never started during the second write");
+    check(copy_change_during > 0, "the APB copy of load held never changed during the second write");
+    $display("case a: %0d rejected, %0d taken, held load started during %0d second writes, held copy changed during %0d",
+             rejected, taken, start_during, copy_change_during);
+    end_case();
+  endtask
+
+  // b: a LOAD during a core reset, in the first pclk cycle after rst_n rises and in the
+  // first after STATUS shows the reset over, with a command waiting and the reject flag
+  // set before the reset
+  task automatic case_b();
+    logic [31:0] status;
+    logic        during_error;
+    logic        after_error;
+    int          polls;
+    int          mark;
+    int          refused_after = 0;
+    int          taken_after = 0;
+    begin_case("b");
+    for (int offset = 0; offset < 11; offset++) begin
+      load_delay = HOLD_FOREVER;
+      mark = loaded_sets.size();
+      apb_write(12'h010, 32'h1, slverr);
+      check(!slverr, $sformatf("offset %0d: LOAD with the slot free got pslverr", offset));
+      apb_write(12'h010, 32'h2, slverr);
+      check(slverr, $sformatf("offset %0d: LOAD behind a waiting command completed without pslverr", offset));
+      repeat (offset) @(posedge clk);
+      fork
+        core_reset(20);
+        begin
+          polls = 0;
+          do begin
+            read_value(12'h014, status);
+            polls++;
+          end while (!status[6] && polls < 20);
+          check(status[6], $sformatf("offset %0d: STATUS 0x%08x never showed the core reset", offset, status));
+          apb_write(12'h010, 32'h3, during_error);
+          check(during_error, $sformatf("offset %0d: LOAD during the core reset completed without pslverr", offset));
+        end
+      join
+      load_delay = 0;
+
+      // rst_n has just risen
+      @(posedge pclk);
+      #1;
+      apb_transfer(1'b1, 12'h010, 32'h0, 4'hF, status, after_error);
+      wait_store_idle();
+      if (after_error) begin
+        refused_after++;
+        check(loads_of(mark, 0) == 0, $sformatf("offset %0d: LOAD refused after the reset, but loaded", offset));
+      end else begin
+        taken_after++;
+        check(loads_of(mark, 0) == 1, $sformatf("offset %0d: LOAD taken after the reset, but %0d loads", offset,
+                                                loads_of(mark, 0)));
+        check(start_cycle_of[0] > arrival_cycle,
+              $sformatf("offset %0d: a load started %0d cycles before the LOAD after the reset reached the core", offset,
+                        arrival_cycle - start_cycle_of[0]));
+      end
+      polls = 0;
+      do begin
+        read_value(12'h014, status);
+        polls++;
+      end while (status[6] && polls < 20);
+      check(!status[6], $sformatf("offset %0d: STATUS 0x%08x still shows the core reset", offset, status));
+
+      // first pclk cycle after STATUS showed the reset over
+      @(posedge pclk);
+      #1;
+      apb_transfer(1'b1, 12'h010, 32'h3, 4'hF, status, after_error);
+      wait_store_idle();
+      check(!after_error, $sformatf("offset %0d: first LOAD after STATUS showed the reset over got pslverr", offset));
+      check(loads_of(mark, 3) == 1, $sformatf("offset %0d: first LOAD after the reset gave %0d loads", offset,
+                                              loads_of(mark, 3)));
+      check(loads_of(mark, 1) == 0 && loads_of(mark, 2) == 0 && loaded_sets.size() - mark == 1 + loads_of(mark, 0),
+            $sformatf("offset %0d: %0d loads after the core reset, of sets %p", offset, loaded_sets.size() - mark,
+                      loaded_sets[mark:$]));
+    end
+    $display("case b: LOAD in the first pclk cycle after rst_n refused %0d times and taken %0d times",
+             refused_after, taken_after);
+    end_case();
+  endtask
+
+  // c: presetn asserted in each pclk cycle of a rejected write
+  task automatic case_c();
+    logic [31:0] status;
+    int          mark;
+    int          polls;
+    begin_case("c");
+    for (int offset = 1; offset <= 8; offset++) begin
+      load_delay = HOLD_FOREVER;
+      mark = loaded_sets.size();
+      write_ok(12'h010, 32'h1);
+      wait_held(1'b1, $sformatf("offset %0d: waiting command", offset));
+      fork
+        apb_write(12'h010, 32'h2, slverr);
+      join_none
+      wait_pclk(offset);
+      disable fork;
+      apb_abort();
+      apb_reset(5);
+
+      // the waiting command is kept and the next LOAD still meets it
+      read_check(12'h000, 32'h4344_4641, $sformatf("offset %0d: ID after the apb reset", offset));
+      polls = 0;
+      do begin
+        read_value(12'h014, status);
+        polls++;
+      end while (!status[5] && polls < 20);
+      check(status[5], $sformatf("offset %0d: STATUS 0x%08x after the apb reset lost the waiting command", offset,
+                                 status));
+      apb_write(12'h010, 32'h3, slverr);
+      check(slverr, $sformatf("offset %0d: LOAD after the apb reset, with a command waiting, taken", offset));
+      load_delay = 0;
+      wait_held(1'b0, $sformatf("offset %0d: waiting command taken", offset));
+      apb_write(12'h010, 32'h3, slverr);
+      check(!slverr, $sformatf("offset %0d: retried LOAD got pslverr", offset));
+      wait_store_idle();
+      check(loads_of(mark, 1) == 1, $sformatf("offset %0d: %0d loads of the waiting command", offset,
+                                              loads_of(mark, 1)));
+      check(loads_of(mark, 2) == 0, $sformatf("offset %0d: the write cut by the apb reset was loaded", offset));
+      check(loads_of(mark, 3) == 1, $sformatf("offset %0d: %0d loads of the retried command", offset,
+                                              loads_of(mark, 3)));
+    end
+    end_case();
+  endtask
+
+  // d: LOAD writes with apb_pstrb[0] clear, with the slot free and with a command waiting
+  task automatic case_d();
+    logic [31:0] unused;
+    int          mark;
+    int          arrivals_before;
+    logic [3:0]  strobes [3] = '{4'b1110, 4'b0000, 4'b0010};
+    begin_case("d");
+    foreach (strobes[i]) begin
+      load_delay = 0;
+      mark = loaded_sets.size();
+      arrivals_before = arrivals;
+      apb_access(1'b1, 12'h010, 32'h3, strobes[i], unused, slverr);
+      wait_store_idle();
+      check(!slverr, $sformatf("strobes %b: LOAD with the slot free got pslverr", strobes[i]));
+      check(arrivals == arrivals_before && loaded_sets.size() == mark,
+            $sformatf("strobes %b: LOAD with strobe 0 clear reached the core", strobes[i]));
+
+      load_delay = HOLD_FOREVER;
+      write_ok(12'h010, 32'h1);
+      wait_held(1'b1, "waiting command");
+      arrivals_before = arrivals;
+      apb_access(1'b1, 12'h010, 32'h2, strobes[i], unused, slverr);
+      check(!slverr, $sformatf("strobes %b: LOAD with a command waiting got pslverr", strobes[i]));
+      check(arrivals == arrivals_before, $sformatf("strobes %b: LOAD with strobe 0 clear reached the core", strobes[i]));
+      load_delay = 0;
+      wait_store_idle();
+      check(loaded_sets.size() == mark + 1 && loads_of(mark, 1) == 1,
+            $sformatf("strobes %b: the waiting command was not loaded once", strobes[i]));
+    end
+    end_case();
+  endtask
+
+  // e: two LOAD writes back to back, each finding the slot free
+  task automatic case_e();
+    logic [31:0] unused;
+    logic        first_error;
+    logic        second_error;
+    int          mark;
+    begin_case("e");
+    for (int delay = 0; delay < 40; delay += 3) begin
+      load_delay = delay;
+      mark = loaded_sets.size();
+      @(posedge pclk);
+      #1;
+      apb_transfer(1'b1, 12'h010, 32'h2, 4'hF, unused, first_error);
+      apb_transfer(1'b1, 12'h010, 32'h3, 4'hF, unused, second_error);
+      apb_transfer(1'b0, 12'h000, 32'h0, 4'h0, value, slverr);
+      check(value == 32'h4344_4641 && !slverr, $sformatf("delay %0d: ID read right after the pair gave 0x%08x", delay, value));
+      wait_store_idle();
+      check(!arrival_waiting, $sformatf("delay %0d: the slot was not free for the second LOAD", delay));
+      check(!first_error && !second_error, $sformatf("delay %0d: pslverr %0d and %0d", delay, first_error, second_error));
+      check(loaded_sets.size() == mark + 2 && loaded_sets[mark] == 2 && loaded_sets[mark + 1] == 3,
+            $sformatf("delay %0d: %0d loads after two LOADs", delay, loaded_sets.size() - mark));
+    end
+    load_delay = 0;
+    end_case();
+  endtask
+
   int          loads_before;
 
   initial begin
@@ -369,21 +878,34 @@ module cdfa_apb_regs_tb;
     end
     load_delay = 0;
 
-    // a LOAD while one is held waits until the first has been taken
-    load_delay = 200;
+    // a LOAD while another command waits is rejected and dropped, and the retry after
+    // load held reads 0 is taken
+    read_value(12'h020, irq_before);
+    load_delay = 400;
     loads_before = loads_seen;
     write_ok(12'h010, 32'h1);
     if (loads_seen != loads_before) begin
       fail("held LOAD taken early");
     end
-    write_ok(12'h010, 32'h2);
+    apb_write(12'h010, 32'h2, slverr);
+    if (!slverr) begin
+      fail("LOAD behind a waiting command completed without pslverr");
+    end
+    if (loads_seen != loads_before) begin
+      fail("rejected LOAD ended after the waiting command was taken");
+    end
+    wait_held(1'b1, "waiting command");
+    wait_held(1'b0, "waiting command taken");
     if (loads_seen != loads_before + 1 || last_load_set != 2'd1) begin
-      fail("second LOAD ended before the held one was taken");
+      fail("waiting LOAD not taken once after the rejected write");
     end
+    read_check(12'h01C, 32'h0, "ERRORS after a rejected LOAD");
+    read_check(12'h020, irq_before, "IRQ_STATUS after a rejected LOAD");
     load_delay = 0;
-    repeat (10) @(posedge clk);
+    write_ok(12'h010, 32'h2);
+    repeat (100) @(posedge clk);
     if (loads_seen != loads_before + 2 || last_load_set != 2'd2) begin
-      fail("second LOAD not taken");
+      fail("retried LOAD not taken");
     end
 
     // core reset alone, STATUS and the image during it
@@ -478,8 +1000,7 @@ module cdfa_apb_regs_tb;
       join_none
       wait_pclk(offset);
       disable fork;
-      apb_psel <= 1'b0;
-      apb_penable <= 1'b0;
+      apb_abort();
       apb_reset(5);
       wait_pclk(40);
       if (loads_seen > loads_before + 1) begin
@@ -497,6 +1018,14 @@ module cdfa_apb_regs_tb;
       end
     end
 
+    case_a();
+    case_b();
+    case_c();
+    case_d();
+    case_e();
+    $display("%0d accesses measured, %0d cut by a reset, longest wait states: read %0d, write %0d, SET_BASE or MAP %0d, LOAD %0d",
+             accesses_measured, accesses_aborted, longest_wait[0], longest_wait[1], longest_wait[2], longest_wait[3]);
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tb/unit/cdfa_context_store_tb.sv b/tb/unit/cdfa_context_store_tb.sv
index 3053f21..1193c47 100644
--- a/tb/unit/cdfa_context_store_tb.sv
+++ b/tb/unit/cdfa_context_store_tb.sv
@@ -310,6 +310,55 @@ module cdfa_context_store_tb;
     end
   end
 
+  // A command shows as neither active nor held only in its first cycle, and only when no
+  // load was active then. In its last cycle the store takes it, and the load shows active
+  // in the next.
+  int  gap_passed = 0;
+  int  gap_failed = 0;
+  int  gap_commands = 0;
+  int  gap_cycles = 0;
+  bit  command_open = 1'b0;
+  bit  active_at_arrival;
+  bit  start_due = 1'b0;
+  int  gaps_seen = 0;
+
+  always @(posedge clk) begin
+    if (start_due) begin
+      if (load_active) begin
+        gap_passed++;
+      end else begin
+        gap_failed++;
+        $error("load not active in the cycle after the store took it");
+      end
+    end
+    start_due = 1'b0;
+    if (rst || !load_valid) begin
+      command_open = 1'b0;
+    end else begin
+      if (!command_open) begin
+        command_open = 1'b1;
+        active_at_arrival = load_active;
+        gap_cycles = 0;
+      end
+      if (!load_active && !load_held) begin
+        gap_cycles++;
+      end
+      if (load_ready) begin
+        gap_commands++;
+        gaps_seen += gap_cycles;
+        if (gap_cycles == (active_at_arrival ? 0 : 1)) begin
+          gap_passed++;
+        end else begin
+          gap_failed++;
+          $error("command %0d: %0d cycles with neither load active nor load held, arrived %0s a load ran",
+                 gap_commands, gap_cycles, active_at_arrival ? "while" : "when no");
+        end
+        command_open = 1'b0;
+        start_due = 1'b1;
+      end
+    end
+  end
+
   // reference of the candidate sets as the lanes see them
   logic [255:0] reference [4][768];
 
@@ -353,6 +402,44 @@ module cdfa_context_store_tb;
     end
   endtask
 
+  // raises load_valid at a falling edge and returns once the store has taken the command
+  task automatic issue_command(input int set);
+    load_valid <= 1'b1;
+    load_set <= 2'(set);
+    forever begin
+      #0.1;
+      if (load_ready) break;
+      @(negedge clk);
+    end
+    @(negedge clk);
+    load_valid <= 1'b0;
+  endtask
+
+  task automatic wait_load_done();
+    do begin
+      @(negedge clk);
+    end while (!load_done);
+  endtask
+
+  // a second command arriving during a load, in the cycle of its finish and in each of the
+  // four cycles after it
+  task automatic load_gap_sweep();
+    for (int offset = -2; offset <= 3; offset++) begin
+      issue_command(1);
+      if (offset == -2) begin
+        repeat (100) @(negedge clk);
+      end else begin
+        do begin
+          @(negedge clk);
+        end while (!dut.load_finish);
+        repeat (offset + 1) @(negedge clk);
+      end
+      issue_command(2);
+      wait_load_done();
+    end
+    @(negedge clk);
+  endtask
+
   task automatic lane_request(input int lane, input int row, input bit target, input bit write, input logic [255:0] wdata);
     int store;
     cs_req_valid[lane] <= 1'b1;
@@ -413,6 +500,9 @@ module cdfa_context_store_tb;
     check(max_outstanding > 1, $sformatf("read bursts outstanding at most %0d", max_outstanding));
     $display("loads: four sets, %0d read bursts outstanding at most", max_outstanding);
 
+    // f: the cycle between two loads
+    load_gap_sweep();
+
     // load with SLVERR in its 30th burst
     read_fault_burst = read_bursts_seen + 29;
     run_load(3, 1);
@@ -540,6 +630,9 @@ module cdfa_context_store_tb;
     end
 
     $display("response hold: %0d changes without a response", hold_faults);
+    $display("load gap: %0d commands, %0d cycles with neither load active nor load held", gap_commands, gaps_seen);
+    $display("CASE f: %0d passed, %0d failed", gap_passed, gap_failed);
+    errors += gap_failed;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin

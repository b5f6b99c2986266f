--- a/rtl/esh_config.sv
+++ b/rtl/esh_config.sv
@@ -181,10 +181,20 @@
   // Metal revision
   logic [7:0] revision;
 
-  esh_revision #(.REVISION(8'h01)) u_revision (
+  esh_revision #(.REVISION(8'h02)) u_revision (
     .revision (revision)
   );
 
+  // Timer held since the end of the last init sweep, for STATUS bit 2.
+  // Added in metal revision 0x02 on a spare flop. It has no reset of its own:
+  // init_done is low from reset to the end of the sweep and the timer is not
+  // held then, so the flag is 0 when requests are first served.
+  logic timer_held_seen;
+
+  always_ff @(posedge clk) begin
+    timer_held_seen <= timer_held || (timer_held_seen && init_done);
+  end
+
   // Register read data
   logic [31:0] register_rdata;
 
@@ -194,7 +204,7 @@
       register_rdata = {BLOCK_NAME, CONFIGURATION, revision};
     end
     if (hit_status) begin
-      register_rdata = {30'd0, timer_held, init_done};
+      register_rdata = {29'd0, timer_held_seen, timer_held, init_done};
     end
     if (hit_time) begin
       register_rdata = time32;
--- a/tb/esh_model.sv
+++ b/tb/esh_model.sv
@@ -175,6 +175,10 @@
     longint        ready_cycles;
     longint        ready_at_toggle[65536];
 
+    // Timer hold since the sweep, possible once a tick may have been dropped, and seen once a read shows it
+    bit            hold_possible;
+    bit            hold_seen;
+
     // Grant history for the ordering window
     longint        grant_seen_cycle[$];
 
@@ -225,6 +229,8 @@
       dropped_sure = 0;
       dropped_estimate = 0;
       dropped_high = 0;
+      hold_possible = 0;
+      hold_seen = 0;
       ready_cycles = 0;
       for (int k = 0; k < 65536; k++)
         ready_at_toggle[k] = 0;
@@ -275,8 +281,10 @@
       end
       if (held_estimate)
         dropped_estimate++;
-      if (held_possible || held_estimate)
+      if (held_possible || held_estimate) begin
         dropped_high++;
+        hold_possible = 1;
+      end
     endfunction
 
     // The block's dropped-tick count, read while the timer runs
@@ -290,6 +298,19 @@
       return dropped_high != dropped_sure;
     endfunction
 
+    // STATUS bits 2:1, the hold since the sweep and the hold now. Bit 2 rises in the cycle after the
+    // hold, so a read that shows either bit makes bit 2 sure for every later read.
+    function bit hold_bits_match(logic [1:0] bits);
+      bit consistent;
+      if (hold_seen)
+        consistent = bits[1];
+      else
+        consistent = hold_possible || bits == 2'b00;
+      if (bits != 2'b00)
+        hold_seen = 1;
+      return consistent;
+    endfunction
+
     // Smallest upper key bound of a backlogged tunnel in a bank
     function bit min_key(int bank, output longint key);
       candidate_heap heap;
--- a/tb/esh_tb.sv
+++ b/tb/esh_tb.sv
@@ -4,7 +4,7 @@
   import esh_model_pkg::*;
 
   // BANKS comes from the model's package
-  localparam logic [31:0] BLOCK_ID = (BANKS == 1) ? 32'h4B45_0101 : 32'h4B45_0001;
+  localparam logic [31:0] BLOCK_ID = (BANKS == 1) ? 32'h4B45_0102 : 32'h4B45_0002;
   localparam logic [15:0] LAST_PROFILE = 16'h0100 + 16'(64 * BANKS - 1);
   localparam int     SWEEP_CYCLES        = 2048;
   localparam int     FIRST_TRANSFER_LAST = 2061;
@@ -825,6 +825,15 @@
       fail($sformatf("DROPPED_TICKS reads %0d, model %0d", value, model.dropped_sure));
   endtask
 
+  // STATUS reads bit 0 set whenever a request is served, and the model judges the hold bits
+  task automatic read_status(output logic [31:0] value);
+    string hold;
+    hold = model.hold_seen ? "seen" : model.hold_possible ? "possible" : "not possible";
+    ring_read(16'h0001, value);
+    if (value[31:3] != 0 || !value[0] || !model.hold_bits_match(value[2:1]))
+      fail($sformatf("STATUS reads %h, timer hold since the sweep %s", value, hold));
+  endtask
+
   task automatic check_tunnel(int id);
     logic [31:0] status;
     logic [31:0] next;
@@ -1352,9 +1361,11 @@
 
   task automatic check_timer_running();
     logic [31:0] status;
-    ring_read(16'h0001, status);
+    read_status(status);
     if (status[1])
       fail("timer held under overload");
+    if (status[2])
+      fail("STATUS bit 2 set under overload");
     check_time();
   endtask
 
@@ -1435,9 +1446,11 @@
         @(posedge clk);
     else
       wait_ticks(64'd1 << 16);
-    ring_read(16'h0001, status);
+    read_status(status);
     if (!status[1])
       fail("timer not held while the scheduler stalls");
+    if (!status[2])
+      fail("STATUS bit 2 clear while the timer is held");
     wait_ticks((BANKS == 1) ? 512 : 64'd1 << 16);
     bank_start[0] = grants_of_bank[0];
     bank_start[1] = grants_of_bank[1];
@@ -1446,9 +1459,11 @@
     for (int bank = 0; bank < BANKS; bank++)
       if (grants_of_bank[bank] - bank_start[bank] < 32)
         fail($sformatf("bank %0d got %0d grants after the stall", bank, grants_of_bank[bank] - bank_start[bank]));
-    ring_read(16'h0001, status);
+    read_status(status);
     if (status[1])
       fail("timer still held after the stall");
+    if (!status[2])
+      fail("STATUS bit 2 clear after the stall");
     estimate = model.dropped_estimate;
     ring_read(16'h0003, dropped);
     if (longint'(dropped) < model.dropped_sure || longint'(dropped) > model.dropped_high ||
@@ -1461,6 +1476,17 @@
     window_open(0);
     wait_cycles(8000);
     window_check(0, 64, 1, 0, 64);
+
+    // The hold stays in STATUS until a core reset, and the sweep clears it
+    read_status(status);
+    if (!status[2])
+      fail("STATUS bit 2 cleared before a core reset");
+    liveness_bound = 0;
+    core_reset(16);
+    wait_core_run();
+    read_status(status);
+    if (status != 32'h0000_0001)
+      fail($sformatf("STATUS %h after the sweep that followed the hold", status));
   endtask
 
   // Tunnels that come back after idle times shorter and longer than their burst, and a late feedback
@@ -1843,8 +1869,8 @@
           push_event(backlog_port(200), {16'd64, 12'd200}, 0);
           while (!(core_phase == PHASE_SWEEP && phase_edges > SWEEP_CYCLES - 100))
             @(posedge clk);
-          ring_read(16'h0001, value);
-          if (value[0] != 1 || value[1] != 0)
+          read_status(value);
+          if (value != 32'h0000_0001)
             fail($sformatf("STATUS %h after the sweep", value));
         end
       join
@@ -2294,9 +2320,11 @@
   end
 
   task automatic finish_run();
+    logic [31:0] status;
     liveness_bound = 0;
     check_counters();
     check_time();
+    read_status(status);
     $display("run %s: %0d cycles, %0d grants, %0d errors", test_name, cycle, grants_total, errors);
     if (errors != 0)
       $fatal(1, "BENCH FAIL: %0d errors", errors);
--- a/tb/unit/esh_ring_tb.sv
+++ b/tb/unit/esh_ring_tb.sv
@@ -400,7 +400,7 @@
         fail("register read round trip out of range");
       end
     end
-    expect_read(16'h0000, 32'h4B45_0001);
+    expect_read(16'h0000, 32'h4B45_0002);
     expect_read(16'h0001, 32'h0000_0001);
 
     // Profiles of both banks, tunnel words of even and odd IDs
@@ -472,14 +472,14 @@
     expect_read(16'h0002, 32'd40);
     expect_read(16'h0003, 32'd0);
     root_lags <= 2'b10;
-    expect_read(16'h0001, 32'h0000_0003);
+    expect_read(16'h0001, 32'h0000_0007);
     send_ticks(9);
     expect_read(16'h0002, 32'd40);
     expect_read(16'h0003, 32'd9);
     root_lags <= 2'b00;
     send_ticks(5);
     expect_read(16'h0002, 32'd45);
-    expect_read(16'h0001, 32'h0000_0001);
+    expect_read(16'h0001, 32'h0000_0005);
   endtask
 
   task automatic test_forwarding;
@@ -558,7 +558,7 @@
     while (!ring_out_valid) @(posedge ring_clk);
     send_packet(make_packet(8'd0, OPCODE_READ_DATA, 16'h0003, 32'd7));
     repeat (20) @(posedge ring_clk);
-    if (received.size() != 1 || received[0][55:48] != OPCODE_READ_DATA || received[0][31:0] != 32'h4B45_0001) begin
+    if (received.size() != 1 || received[0][55:48] != OPCODE_READ_DATA || received[0][31:0] != 32'h4B45_0002) begin
       fail("response packet collided with a passing packet");
     end
     expect_read(16'h0004, 32'd2);
@@ -584,7 +584,7 @@
         expect_write(16'h0140 + 16'(offset % 64), 32'(offset));
       end
       expect_read(16'h0140 + 16'(offset % 64), offset % 3 == 0 ? 32'(offset) : {4'd0, profile_word[1][offset % 64]});
-      expect_read(16'h0000, 32'h4B45_0001);
+      expect_read(16'h0000, 32'h4B45_0002);
     end
     ready_percent = 50;
   endtask
@@ -600,7 +600,7 @@
       pulse_ring_reset();
       repeat (3) @(posedge ring_clk);
       fork
-        expect_read(16'h0000, 32'h4B45_0001);
+        expect_read(16'h0000, 32'h4B45_0002);
         begin
           repeat (12 + round * 4) @(posedge ring_clk);
           ready_percent = 50;
@@ -630,7 +630,7 @@
         if (taken_from > start) begin
           taken_from = start;
         end
-        if (packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0000, 32'h4B45_0001)) begin
+        if (packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0000, 32'h4B45_0002)) begin
           fail($sformatf("response %h after ring reset", packet));
         end
       end
@@ -653,7 +653,7 @@
       bit          write;
       address = (offset % 4 == 0) ? 16'h1000 + 16'(offset) : 16'h0000;
       write = (offset % 8 == 0);
-      data = write ? 32'(offset % 64) : (address == 16'h0000 ? 32'h4B45_0001 : 32'(tunnel_profile[0][offset / 2]));
+      data = write ? 32'(offset % 64) : (address == 16'h0000 ? 32'h4B45_0002 : 32'(tunnel_profile[0][offset / 2]));
       fork
         ring_access(write, address, data, opcode, rdata, timed_out);
         begin
@@ -664,8 +664,11 @@
       if (timed_out || opcode != (write ? OPCODE_WRITE_DONE : OPCODE_READ_DATA) || rdata != data) begin
         fail($sformatf("access to %h across core reset at %0d: %h %h", address, offset, opcode, rdata));
       end
-      expect_read(16'h0000, 32'h4B45_0001);
+      expect_read(16'h0000, 32'h4B45_0002);
     end
+
+    // The timer test's hold is cleared by the first of these resets
+    expect_read(16'h0001, 32'h0000_0001);
   endtask
 
   // Both resets together at random points
@@ -710,7 +713,7 @@
     expect_read(16'h0105, {4'd0, 28'(5 * 1001)});
     pulse_core_reset();
     repeat (10) @(posedge clk);
-    expect_read(16'h0000, 32'h4B45_0001);
+    expect_read(16'h0000, 32'h4B45_0002);
     if (sweep_count != SWEEP_CYCLES) begin
       fail("ID read finished before the init sweep");
     end
